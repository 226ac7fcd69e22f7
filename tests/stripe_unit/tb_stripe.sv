module tb_stripe;

  import vrt_pkg::*;

  localparam int DUTS = 2;
  localparam int COLS = DUTS * STRIPE_COLS;
  localparam int FIELDS = 2;
  localparam int MODEL_ROWS = FIELDS * FIELD_ROWS;
  localparam int TIMEOUT = 400000;

  typedef struct packed {
    logic        mark;
    logic        burst;
    logic [5:0]  col;
    logic [7:0]  row;
    logic [31:0] rec;
  } item_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [DUTS-1:0][1:0]         upd_valid;
  logic [DUTS-1:0][1:0]         upd_mark;
  logic [DUTS-1:0][1:0][5:0]    upd_col;
  logic [DUTS-1:0][1:0][7:0]    upd_row;
  logic [DUTS-1:0][1:0][31:0]   upd_rec;
  logic [DUTS-1:0][1:0]         upd_credit;
  logic [DUTS-1:0]              rd_valid;
  logic [DUTS-1:0]              rd_last;
  logic [DUTS-1:0][127:0]       rd_data;
  logic [DUTS-1:0]              rd_credit;
  logic [DUTS-1:0][7:0]         rel_row;
  logic [DUTS-1:0]              edge_w_out_valid;
  logic [DUTS-1:0][EDGE_W-1:0]  edge_w_out_data;
  logic [DUTS-1:0]              edge_e_out_valid;
  logic [DUTS-1:0][EDGE_W-1:0]  edge_e_out_data;
  logic [DUTS-1:0][3:0]         scan_out;

  always #1 clk = ~clk;

  // two stripes make a field of 120 columns, so each has one real neighbour
  for (genvar d = 0; d < DUTS; d++) begin : g_dut
    vrt_stripe u_stripe (
      .clk              (clk),
      .rst              (rst),
      .upd_fg_valid     (upd_valid[d][0]),
      .upd_fg_mark      (upd_mark[d][0]),
      .upd_fg_col       (upd_col[d][0]),
      .upd_fg_row       (upd_row[d][0]),
      .upd_fg_rec       (upd_rec[d][0]),
      .upd_fg_credit    (upd_credit[d][0]),
      .upd_bg_valid     (upd_valid[d][1]),
      .upd_bg_mark      (upd_mark[d][1]),
      .upd_bg_col       (upd_col[d][1]),
      .upd_bg_row       (upd_row[d][1]),
      .upd_bg_rec       (upd_rec[d][1]),
      .upd_bg_credit    (upd_credit[d][1]),
      .rd_valid         (rd_valid[d]),
      .rd_last          (rd_last[d]),
      .rd_data          (rd_data[d]),
      .rd_credit        (rd_credit[d]),
      .edge_w_out_valid (edge_w_out_valid[d]),
      .edge_w_out_data  (edge_w_out_data[d]),
      .edge_w_in_valid  (d == 0 ? 1'b0 : edge_e_out_valid[(d + DUTS - 1) % DUTS]),
      .edge_w_in_data   (d == 0 ? '0 : edge_e_out_data[(d + DUTS - 1) % DUTS]),
      .edge_e_out_valid (edge_e_out_valid[d]),
      .edge_e_out_data  (edge_e_out_data[d]),
      .edge_e_in_valid  (d == DUTS - 1 ? 1'b0 : edge_w_out_valid[(d + 1) % DUTS]),
      .edge_e_in_data   (d == DUTS - 1 ? '0 : edge_w_out_data[(d + 1) % DUTS]),
      .has_west         (d != 0),
      .has_east         (d != DUTS - 1),
      .rel_row          (rel_row[d]),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out[d])
    );
  end

  // reference content by absolute row, global column and layer
  logic [31:0] model_rec [MODEL_ROWS][COLS][2];
  bit          model_flag [MODEL_ROWS][COLS][2];

  item_t       lane_queue [DUTS][2][$];
  int          lane_credits [DUTS][2];
  logic [128:0] beat_queue [DUTS][$];

  int forwards = 0;
  int stalls = 0;
  int readout_waits = 0;
  int errors = 0;
  int beats_checked = 0;
  int requests_sent = 0;
  int cycle = 0;

  function automatic logic [12:0] key_of(logic [31:0] rec);
    return {~rec[DEPTH_LSB +: DEPTH_W], rec[CONF_LSB +: CONF_W], ~rec[SRC_BIT]};
  endfunction

  function automatic void model_apply(int row, int col, int layer, logic [31:0] rec);
    if (!model_flag[row][col][layer] || key_of(rec) > key_of(model_rec[row][col][layer])) begin
      model_rec[row][col][layer] = rec;
      model_flag[row][col][layer] = 1'b1;
    end
  endfunction

  function automatic bit in_field(int row, int center_row, int col);
    return (row / FIELD_ROWS == center_row / FIELD_ROWS) && row >= 0 && col >= 0 && col < COLS;
  endfunction

  // sorted by hand, because the simulators do not agree on sort() of signed queues
  function automatic int lower_median(int values[$]);
    int sorted[$];
    int position;
    foreach (values[i]) begin
      position = 0;
      while (position < sorted.size() && sorted[position] <= values[i]) begin
        position++;
      end
      sorted.insert(position, values[i]);
    end
    return sorted[(sorted.size() - 1) / 2];
  endfunction

  function automatic logic [31:0] expected_block(int row, int col, int layer);
    int vx [$];
    int vy [$];
    logic [31:0] result;
    if (model_flag[row][col][layer]) begin
      return model_rec[row][col][layer];
    end
    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        if ((dr != 0 || dc != 0) && in_field(row + dr, row, col + dc)) begin
          if (model_flag[row + dr][col + dc][layer]) begin
            vx.push_back(int'($signed(model_rec[row + dr][col + dc][layer][9:0])));
            vy.push_back(int'($signed(model_rec[row + dr][col + dc][layer][18:10])));
          end
        end
      end
    end
    result = {1'b0, 8'd0, 4'd15, 19'd0};
    if (vx.size() > 0) begin
      result[9:0] = 10'(lower_median(vx));
      result[18:10] = 9'(lower_median(vy));
    end
    return result;
  endfunction

  function automatic logic [127:0] expected_beat(int row, int stripe, int pair);
    logic [127:0] beat;
    for (int h = 0; h < 2; h++) begin
      for (int l = 0; l < 2; l++) begin
        beat[64 * h + 32 * l +: 32] = expected_block(row, STRIPE_COLS * stripe + 2 * pair + h, l);
      end
    end
    return beat;
  endfunction

  function automatic logic [31:0] make_rec(int vx, int vy, int depth, int conf, int src);
    return {1'(src), 8'(conf), 4'(depth), 9'(vy), 10'(vx)};
  endfunction

  // a request goes to the lane of its layer in the stripe that holds its column
  function automatic void send_request(int row, int col, int layer, logic [31:0] rec, bit burst);
    item_t item;
    int d;
    d = col / STRIPE_COLS;
    item.mark = 1'b0;
    item.burst = burst;
    item.col = 6'(col - STRIPE_COLS * d);
    item.row = 8'(row);
    item.rec = rec;
    lane_queue[d][layer].push_back(item);
    model_apply(row, col, layer, rec);
    requests_sent++;
  endfunction

  function automatic void send_marker(int final_row, int src);
    item_t item;
    item.mark = 1'b1;
    item.burst = 1'b0;
    item.col = '0;
    item.row = 8'(final_row);
    item.rec = {1'(src), 31'd0};
    for (int d = 0; d < DUTS; d++) begin
      for (int l = 0; l < 2; l++) begin
        lane_queue[d][l].push_back(item);
      end
    end
  endfunction

  // hand-picked collisions: both halves of one word, both sources onto one block
  function automatic void directed_updates();
    for (int l = 0; l < 2; l++) begin
      for (int d = 0; d < DUTS; d++) begin
        int c;
        c = STRIPE_COLS * d;
        send_request(2, c + 10, l, make_rec(4, -3, 3, 50, 0), 1);
        send_request(2, c + 11, l, make_rec(-8, 2, 3, 60, 1), 1);
        send_request(2, c + 10, l, make_rec(12, 5, 2, 10, 1), 1);
        send_request(2, c + 10, l, make_rec(-12, -5, 2, 10, 0), 1);
        send_request(2, c + 11, l, make_rec(33, 7, 4, 99, 0), 1);
        send_request(2, c + 11, l, make_rec(-33, -7, 3, 61, 0), 1);
        send_request(2, c + 10, l, make_rec(100, 50, 2, 10, 0), 1);
        send_request(3, c + 20, l, make_rec(1, 1, 5, 10, 0), 1);
        send_request(3, c + 20, l, make_rec(2, 2, 5, 10, 1), 1);
        send_request(3, c + 21, l, make_rec(3, 3, 5, 10, 1), 1);
        send_request(3, c + 21, l, make_rec(4, 4, 5, 10, 0), 1);
        send_request(3, c + 22, l, make_rec(5, 5, 6, 200, 0), 1);
        send_request(3, c + 22, l, make_rec(6, 6, 2, 1, 1), 1);
        send_request(3, c + 23, l, make_rec(7, 7, 2, 1, 1), 1);
        send_request(3, c + 23, l, make_rec(8, 8, 6, 200, 0), 1);
        send_request(4, c + 30, l, make_rec(7, 0, 1, 5, 0), 1);
        send_request(4, c + 30, l, make_rec(9, 0, 1, 5, 0), 1);
        send_request(2, c + 12, l, make_rec(-1, -1, 7, 7, 1), 1);
        send_request(2, c + 14, l, make_rec(-2, -2, 7, 7, 1), 1);
        send_request(2, c + 13, l, make_rec(-3, -3, 7, 7, 1), 1);
        send_request(2, c + 12, l, make_rec(-4, -4, 6, 7, 1), 1);
      end
    end
  endfunction

  // random traffic of one source row, crowded towards the stripe edges
  function automatic void random_row(int base, int source_row, int last_source_row);
    int count;
    int target;
    int col;
    count = $urandom_range(0, 40);
    for (int n = 0; n < count; n++) begin
      target = source_row + $urandom_range(0, 8) - 4;
      if (target < 0) begin
        target = 0;
      end
      if (target > FIELD_ROWS - 1) begin
        target = FIELD_ROWS - 1;
      end
      case ($urandom_range(0, 3))
        0: col = $urandom_range(0, 3);
        1: col = $urandom_range(STRIPE_COLS - 3, STRIPE_COLS + 2);
        2: col = $urandom_range(COLS - 4, COLS - 1);
        default: col = $urandom_range(0, COLS - 1);
      endcase
      send_request(base + target, col, $urandom_range(0, 1),
                   make_rec($urandom_range(0, 80) - 40, $urandom_range(0, 60) - 30,
                            $urandom_range(0, 3), $urandom_range(100, 102), $urandom_range(0, 1)),
                   $urandom_range(0, 3) == 0);
    end
  endfunction

  // source row generator
  int field = 0;
  int source_row = 0;
  int final_row [2] = '{-1, -1};
  bit generating = 1'b1;
  // the second field ends early, which moves the final rows up by a whole field
  int field_rows [FIELDS] = '{FIELD_ROWS, 6};

  function automatic bit band_allows(int absolute_row);
    for (int d = 0; d < DUTS; d++) begin
      if (8'(absolute_row + 4 - int'(rel_row[d])) > 8'd15) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit queues_short();
    for (int d = 0; d < DUTS; d++) begin
      for (int l = 0; l < 2; l++) begin
        if (lane_queue[d][l].size() > 12) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic generate_row();
    int base;
    int next_final;
    base = field * FIELD_ROWS;
    if (field == 0 && source_row == 0) begin
      directed_updates();
    end
    random_row(base, source_row, field_rows[field] - 1);
    if (source_row == field_rows[field] - 1) begin
      next_final = base + FIELD_ROWS - 1;
    end else begin
      next_final = base + source_row - 4;
    end
    for (int src = 0; src < 2; src++) begin
      if (next_final > final_row[src]) begin
        final_row[src] = next_final;
        send_marker(next_final, src);
      end
    end
    source_row++;
    if (source_row == field_rows[field]) begin
      source_row = 0;
      field++;
      if (field == FIELDS) begin
        generating = 1'b0;
      end
    end
  endtask

  // collector in rotation order
  int out_row = 0;
  int out_pair = 0;
  int out_stripe = 0;
  bit collector_busy = 1'b0;

  task automatic collect();
    logic [128:0] entry;
    logic [127:0] want;
    bit           want_last;
    rd_credit = '0;
    if (out_row == MODEL_ROWS) begin
      return;
    end
    if (beat_queue[out_stripe].size() == 0 || $urandom_range(0, 3) == 0) begin
      return;
    end
    entry = beat_queue[out_stripe].pop_front();
    rd_credit[out_stripe] = 1'b1;
    want = expected_beat(out_row, out_stripe, out_pair);
    want_last = (out_row % FIELD_ROWS == FIELD_ROWS - 1) && out_pair == STRIPE_COLS / 2 - 1;
    if (entry[127:0] !== want || entry[128] !== want_last) begin
      errors++;
      if (errors < 20) begin
        $display("beat mismatch row %0d pair %0d stripe %0d: got %h last %b, expected %h last %b",
                 out_row, out_pair, out_stripe, entry[127:0], entry[128], want, want_last);
      end
    end
    beats_checked++;
    out_stripe++;
    if (out_stripe == DUTS) begin
      out_stripe = 0;
      out_pair++;
      if (out_pair == STRIPE_COLS / 2) begin
        out_pair = 0;
        out_row++;
      end
    end
  endtask

  task automatic drive_lanes();
    item_t item;
    for (int d = 0; d < DUTS; d++) begin
      for (int l = 0; l < 2; l++) begin
        upd_valid[d][l] = 1'b0;
        upd_mark[d][l] = 1'bx;
        upd_col[d][l] = 'x;
        upd_row[d][l] = 'x;
        upd_rec[d][l] = 'x;
        if (lane_queue[d][l].size() != 0 && lane_credits[d][l] != 0) begin
          item = lane_queue[d][l][0];
          if (item.burst || $urandom_range(0, 2) != 0) begin
            void'(lane_queue[d][l].pop_front());
            lane_credits[d][l]--;
            upd_valid[d][l] = 1'b1;
            upd_mark[d][l] = item.mark;
            upd_col[d][l] = item.col;
            upd_row[d][l] = item.row;
            upd_rec[d][l] = item.rec;
          end
        end
      end
    end
  endtask

  // the bench must reach the forward, the stall and a readout read behind stage I
  task automatic count_hazards();
    if (g_dut[0].u_stripe.g_layer[0].u_lane.r_valid && !g_dut[0].u_stripe.g_layer[0].u_lane.r_mark
        && g_dut[0].u_stripe.g_layer[0].u_lane.r_word_sel[2]) begin
      forwards++;
    end
    if (g_dut[0].u_stripe.g_layer[0].u_lane.head_valid && g_dut[0].u_stripe.g_layer[0].u_lane.i_blocked) begin
      stalls++;
    end
    if (|(g_dut[0].u_stripe.g_layer[0].u_lane.ro_bank_req & ~g_dut[0].u_stripe.g_layer[0].u_lane.ro_bank_gnt)) begin
      readout_waits++;
    end
  endtask

  initial begin
    for (int r = 0; r < MODEL_ROWS; r++) begin
      for (int c = 0; c < COLS; c++) begin
        for (int l = 0; l < 2; l++) begin
          model_flag[r][c][l] = 1'b0;
          model_rec[r][c][l] = '0;
        end
      end
    end
    for (int d = 0; d < DUTS; d++) begin
      for (int l = 0; l < 2; l++) begin
        lane_credits[d][l] = LANE_FIFO_DEPTH;
      end
    end
    upd_valid = '0;
    rd_credit = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    while (out_row < MODEL_ROWS && cycle < TIMEOUT) begin
      @(negedge clk);
      cycle++;
      for (int d = 0; d < DUTS; d++) begin
        for (int l = 0; l < 2; l++) begin
          if (upd_credit[d][l] === 1'b1) begin
            lane_credits[d][l]++;
          end
        end
        if (rd_valid[d] === 1'b1) begin
          beat_queue[d].push_back({rd_last[d], rd_data[d]});
          if (beat_queue[d].size() > COLLECT_FIFO_DEPTH) begin
            errors++;
            $display("stripe %0d overran its collector credits", d);
          end
        end
      end
      if (generating && cycle > 20 && queues_short() && band_allows(field * FIELD_ROWS + source_row)) begin
        generate_row();
      end
      drive_lanes();
      collect();
      count_hazards();
    end
    if (out_row != MODEL_ROWS) begin
      errors++;
      $display("timeout after %0d cycles at row %0d pair %0d stripe %0d", cycle, out_row, out_pair, out_stripe);
    end
    for (int d = 0; d < DUTS; d++) begin
      if (rel_row[d] !== 8'(MODEL_ROWS - 1)) begin
        errors++;
        $display("stripe %0d rel_row %0d, expected %0d", d, rel_row[d], 8'(MODEL_ROWS - 1));
      end
    end
    if (forwards == 0 || stalls == 0 || readout_waits == 0) begin
      errors++;
      $display("hazards not reached: %0d forwards, %0d stalls, %0d readout waits", forwards, stalls, readout_waits);
    end
    $display("%0d requests, %0d beats checked in %0d cycles", requests_sent, beats_checked, cycle);
    $display("%0d forwards, %0d stalls, %0d readout waits in one lane", forwards, stalls, readout_waits);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
