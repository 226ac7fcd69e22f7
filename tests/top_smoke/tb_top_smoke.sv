`timescale 1ps / 100fs

module tb_top_smoke;

  import vrt_pkg::*;

  localparam int BEATS = FIELD_BLOCKS / 2;
  localparam int BEATS_PER_ROW = FIELD_COLS / 2;
  localparam logic [31:0] FILL = 32'h0078_0000;
  localparam longint CORE_RESET_EDGES = 10;
  localparam longint FAB_RESET_EDGES = 14;
  localparam longint WATCHDOG = 200000;

  typedef struct {
    longint        due;
    logic [319:0]  data;
  } rr_word_t;

  typedef struct {
    longint        fall;
    longint        rise;
  } window_t;

  logic               clk = 1'b0;
  logic               fab_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               fab_rst_n = 1'b0;
  logic [1:0]         src_valid = '0;
  logic [1:0]         src_cfg = '0;
  logic [1:0][63:0]   src_data = '0;
  logic [1:0]         src_ready;
  logic               out_valid;
  logic               out_last;
  logic [127:0]       out_data;
  logic               out_ready = 1'b0;
  logic               rr_in_valid = 1'b0;
  logic [319:0]       rr_in_data = '0;
  logic               rr_out_valid;
  logic [319:0]       rr_out_data;
  logic [23:0]        scan_out;

  shuksan_vrt dut (
    .clk            (clk),
    .fab_clk        (fab_clk),
    .rst_n          (rst_n),
    .fab_rst_n      (fab_rst_n),
    .src_prev_valid (src_valid[0]),
    .src_prev_cfg   (src_cfg[0]),
    .src_prev_data  (src_data[0]),
    .src_prev_ready (src_ready[0]),
    .src_next_valid (src_valid[1]),
    .src_next_cfg   (src_cfg[1]),
    .src_next_data  (src_data[1]),
    .src_next_ready (src_ready[1]),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'b0),
    .scan_out       (scan_out)
  );

  // 943 ps core, 1250 ps fabric
  always #471.5 clk = ~clk;
  always #625 fab_clk = ~fab_clk;

  // Edges are counted at the rising edge. Everything else runs at the falling
  // edge, where the count is that of the edge just past and the outputs hold
  // what the next rising edge samples.
  longint core_edge = 0;
  longint fab_edge = 0;
  int     errors = 0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge fab_clk) begin
    fab_edge <= fab_edge + 1;
  end

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR at core edge %0d, fabric edge %0d: %s", core_edge, fab_edge, what);
      errors++;
    end
  endtask

  // records
  function automatic logic [31:0] record(int depth, int conf, bit src);
    logic [31:0] r;
    r = '0;
    r[DEPTH_LSB +: DEPTH_W] = DEPTH_W'(depth);
    r[CONF_LSB +: CONF_W] = CONF_W'(conf);
    r[SRC_BIT] = src;
    return r;
  endfunction

  function automatic logic [64:0] start_word(int field, int k);
    logic [64:0] w;
    w = '0;
    w[64] = 1'b1;
    w[OPCODE_LSB +: 4] = OP_FIELD_START;
    w[FIELD_NUM_LSB +: FIELD_NUM_W] = FIELD_NUM_W'(field);
    w[PHASE_LSB +: PHASE_W] = PHASE_W'(k);
    return w;
  endfunction

  // Vectors are zero, so every record lands on its own block. The foreground
  // of the previous field is nearer everywhere but at (1, 100), the background
  // goes to the higher confidence, and at (2, 239) the foreground keys are
  // equal. The previous stream sends src 1 to show that the input bit is ignored.
  function automatic logic [64:0] source_block(int s, int n);
    int row;
    int col;
    logic [31:0] fg;
    logic [31:0] bg;
    row = n / FIELD_COLS;
    col = STRIPE_COLS * (n % STRIPES) + (n % FIELD_COLS) / STRIPES;
    if (s == 0) begin
      fg = record(2 * (row % 4), col, 1'b1);
      bg = record(8 + row % 8, col, 1'b1);
    end else begin
      if (row == 1 && col == 100) begin
        fg = record(0, 77, 1'b0);
      end else if (row == 2 && col == 239) begin
        fg = record(4, 239, 1'b0);
      end else begin
        fg = record(2 * (row % 4) + 1, 255 - col, 1'b0);
      end
      bg = record(8 + row % 8, 255 - col, 1'b0);
    end
    return {1'b0, bg, fg};
  endfunction

  // rows past the last one sent have neighbours with zero vectors or none
  function automatic logic [63:0] expect_block(int row, int col, int rows_sent);
    logic [31:0] fg;
    logic [31:0] bg;
    if (row >= rows_sent) begin
      return {FILL, FILL};
    end
    fg = (row == 1 && col == 100) ? record(0, 77, 1'b1) : record(2 * (row % 4), col, 1'b0);
    bg = (col < 128) ? record(8 + row % 8, 255 - col, 1'b1) : record(8 + row % 8, col, 1'b0);
    return {bg, fg};
  endfunction

  function automatic logic [127:0] expect_beat(int beat, int rows_sent);
    int row;
    int col;
    row = beat / BEATS_PER_ROW;
    col = STRIPE_COLS * (beat % STRIPES) + 2 * ((beat % BEATS_PER_ROW) / STRIPES);
    return {expect_block(row, col + 1, rows_sent), expect_block(row, col, rows_sent)};
  endfunction

  // worked by hand from the records above, for a field of three rows
  localparam int KNOWN = 7;
  localparam int KNOWN_BEAT [KNOWN] = '{0, 14, 18, 201, 359, 360, 16199};
  localparam logic [127:0] KNOWN_DATA [KNOWN] = '{
    128'hff400000_00800000_ffc00000_00000000,
    128'hc0400000_3f800000_c0c00000_3f000000,
    128'h40c00000_40800000_40400000_40000000,
    128'hcd480000_32900000_cdc80000_a6800000,
    128'h77d00000_77a00000_77500000_77200000,
    128'h00780000_00780000_00780000_00780000,
    128'h00780000_00780000_00780000_00780000
  };

  // Field 0 has three rows and is closed by the start of field 1. Field 1 has
  // 30 rows and is cut by a core reset in mid-traffic. Field 5 of three rows
  // is queued behind the rest of field 1, which the streams must discard.
  localparam int FIELDS = 3;
  localparam int ROWS_SENT [FIELDS] = '{3, 30, 3};
  localparam int CUT_AT_BEAT = 1500;

  logic [64:0] words [2][$];
  int          taken [2];
  longint      first_take [2];
  longint      core_release = -1;

  task automatic queue_field(int field, int rows, bit close);
    for (int s = 0; s < 2; s++) begin
      words[s].push_back(start_word(field, 32));
      for (int n = 0; n < rows * FIELD_COLS; n++) begin
        words[s].push_back(source_block(s, n));
      end
      if (close) begin
        words[s].push_back(start_word(field + 1, 32));
      end
    end
  endtask

  initial begin
    queue_field(0, ROWS_SENT[0], 1'b0);
    queue_field(1, ROWS_SENT[1], 1'b0);
    for (int s = 0; s < 2; s++) begin
      taken[s] = 0;
      first_take[s] = -1;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      bit offer;
      offer = (core_release >= 0) && (taken[s] < words[s].size());
      src_valid[s] <= offer;
      {src_cfg[s], src_data[s]} <= offer ? words[s][taken[s]] : 65'b0;
      if (offer && src_ready[s]) begin
        if (first_take[s] < 0) begin
          first_take[s] = core_edge + 1;
        end
        taken[s]++;
      end
    end
  end

  // Core reset pin and the ports behind it. Ports close at the third edge
  // after the pin falls, and ready stays low for the 16 cycles of flag
  // clearing, which begin at the fifth edge after the pin rises.
  window_t     core_windows [$];
  int          offered_closed [2] = '{0, 0};

  initial begin
    window_t w;
    w.fall = 0;
    w.rise = -1;
    core_windows.push_back(w);
    wait (core_edge == CORE_RESET_EDGES);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = core_edge;
    core_windows[0].rise = core_edge;
  end

  function automatic bit core_closed(longint n);
    foreach (core_windows[i]) begin
      if (n >= core_windows[i].fall + 3 && (core_windows[i].rise < 0 || n <= core_windows[i].rise + 4 + longint'(FLAG_CLEAR_CYCLES))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (core_closed(core_edge)) begin
      check(src_ready == 2'b00, "source ready while the core is in reset or clearing its flags");
      check(!out_valid, "out_valid while the core is in reset");
      for (int s = 0; s < 2; s++) begin
        offered_closed[s] += int'(src_valid[s]);
      end
    end
  end

  // output stream with throttling, and one long stall that fills the collector
  int          field_index = 0;
  int          beat_in_field = 0;
  int          field_beats [FIELDS] = '{0, 0, 0};
  int          field_lasts [FIELDS] = '{0, 0, 0};
  int          known_hits = 0;
  bit          hold_ready = 1'b0;
  bit          held_valid = 1'b0;
  logic        held_last;
  logic [127:0] held_data;

  always @(negedge clk) begin
    bit ready;

    if (held_valid && !core_closed(core_edge)) begin
      check(out_valid && out_last === held_last && out_data === held_data, "output beat changed while stalled");
    end

    ready = ((core_edge % 7) != 3) && !(core_edge >= 3000 && core_edge < 3200) && !hold_ready;
    out_ready <= ready;
    held_valid = out_valid && !ready;
    held_last = out_last;
    held_data = out_data;

    if (out_valid && ready) begin
      check(field_index < FIELDS, "beat after the last field");
      if (field_index < FIELDS) begin
        check(out_data === expect_beat(beat_in_field, ROWS_SENT[field_index]),
              $sformatf("field %0d beat %0d: %h, expected %h", field_index, beat_in_field, out_data,
                        expect_beat(beat_in_field, ROWS_SENT[field_index])));
        check(out_last === (beat_in_field == BEATS - 1), $sformatf("field %0d beat %0d: out_last %b", field_index, beat_in_field, out_last));
        for (int i = 0; i < KNOWN; i++) begin
          if (KNOWN_BEAT[i] == beat_in_field && ROWS_SENT[field_index] == 3) begin
            check(out_data === KNOWN_DATA[i], $sformatf("beat %0d: %h, worked value %h", beat_in_field, out_data, KNOWN_DATA[i]));
            known_hits++;
          end
        end
        field_beats[field_index]++;
        field_lasts[field_index] += int'(out_last);
      end
      beat_in_field++;
      if (out_last) begin
        field_index++;
        beat_in_field = 0;
      end
    end
  end

  // core reset with a beat waiting at the output and both streams running
  longint      resumed = -1;
  int          taken_before [2];
  bit          pending_at_close = 1'b0;

  initial begin
    window_t w;

    wait (field_index == 1 && beat_in_field >= CUT_AT_BEAT);
    @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      taken_before[s] = taken[s];
    end
    repeat (20) @(negedge clk);
    hold_ready = 1'b1;
    do begin
      @(negedge clk);
    end while (!out_valid);
    check(taken[0] > taken_before[0] && taken[1] > taken_before[1], "streams idle before the core reset");
    rst_n = 1'b0;
    w.fall = core_edge;
    w.rise = -1;
    core_windows.push_back(w);
    field_index = 2;
    beat_in_field = 0;
    queue_field(5, ROWS_SENT[2], 1'b1);
    repeat (2) @(negedge clk);
    pending_at_close = out_valid;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_windows[$].rise = core_edge;
    hold_ready = 1'b0;
    taken_before[0] = taken[0];
    wait (taken[0] > taken_before[0]);
    resumed = core_edge + 1;
  end

  // Read return. A word offered for edge m is expected at the falling edge
  // after m + 1, unless the fabric logic drops it: from the second edge after
  // the pin falls to the fourth after it rises.
  window_t     windows [$];
  rr_word_t    rr_expect [$];
  bit          rr_seen_valid = 1'b0;
  logic [319:0] rr_last_data;
  int          rr_offered = 0;
  int          rr_dropped = 0;
  int          rr_delivered = 0;
  int          rr_first_after_reset = 0;
  bit          rr_run = 1'b1;

  function automatic bit rr_taken(longint m);
    foreach (windows[i]) begin
      if (m >= windows[i].fall + 2 && (windows[i].rise < 0 || m <= windows[i].rise + 4)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit fab_in_reset(longint n);
    foreach (windows[i]) begin
      if (n >= windows[i].fall + 3 && (windows[i].rise < 0 || n <= windows[i].rise + 4)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit near_reset_edge(longint m);
    foreach (windows[i]) begin
      if ((m >= windows[i].fall && m <= windows[i].fall + 3) || (windows[i].rise >= 0 && m >= windows[i].rise + 3 && m <= windows[i].rise + 6)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    window_t w;
    w.fall = 0;
    w.rise = -1;
    windows.push_back(w);
    wait (fab_edge == FAB_RESET_EDGES);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    windows[0].rise = fab_edge;

    // a reset in mid-traffic, and one of the minimum length
    for (int i = 0; i < 2; i++) begin
      longint at;
      int length;
      at = (i == 0) ? 4000 : 9000;
      length = (i == 0) ? 6 : 3;
      wait (fab_edge == at);
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      w.fall = fab_edge;
      w.rise = -1;
      windows.push_back(w);
      repeat (length) @(negedge fab_clk);
      fab_rst_n = 1'b1;
      windows[$].rise = fab_edge;
    end
  end

  always @(negedge fab_clk) begin
    longint m;
    bit offer;
    logic [319:0] data;

    // outputs after edge fab_edge
    if (rr_out_valid) begin
      check(rr_expect.size() > 0, "read-return word that was never offered or was dropped");
      if (rr_expect.size() > 0) begin
        rr_word_t e;
        e = rr_expect.pop_front();
        check(e.due == fab_edge, $sformatf("read-return word due after edge %0d came after edge %0d", e.due, fab_edge));
        check(rr_out_data === e.data, "read-return data out of order or corrupted");
      end
      rr_seen_valid = 1'b1;
      rr_last_data = rr_out_data;
      rr_delivered++;
    end else begin
      check(rr_expect.size() == 0 || rr_expect[0].due > fab_edge, "read-return word missing");
      while (rr_expect.size() > 0 && rr_expect[0].due <= fab_edge) begin
        void'(rr_expect.pop_front());
      end
      if (rr_seen_valid) begin
        check(rr_out_data === rr_last_data, "read-return data changed while rr_out_valid is low");
      end
    end
    if (fab_in_reset(fab_edge)) begin
      check(!rr_out_valid, "rr_out_valid while the fabric logic is in reset");
    end

    // offer for edge fab_edge + 1, always around reset edges
    m = fab_edge + 1;
    offer = rr_run && (($urandom % 4) != 0 || near_reset_edge(m));
    for (int i = 0; i < RR_W / 32; i++) begin
      data[32*i +: 32] = $urandom;
    end
    rr_in_valid <= offer;
    rr_in_data <= data;
    if (offer) begin
      rr_offered++;
      if (rr_taken(m)) begin
        rr_word_t e;
        e.due = m + 1;
        e.data = data;
        rr_expect.push_back(e);
        foreach (windows[i]) begin
          if (windows[i].rise >= 0 && m == windows[i].rise + 5) begin
            rr_first_after_reset++;
          end
        end
      end else begin
        rr_dropped++;
      end
    end
  end

  initial begin
    wait (field_index == FIELDS || core_edge == WATCHDOG);
    repeat (500) @(negedge clk);
    rr_run = 1'b0;
    repeat (10) @(negedge fab_clk);

    for (int f = 0; f < FIELDS; f += 2) begin
      check(field_beats[f] == BEATS && field_lasts[f] == 1,
            $sformatf("field %0d: %0d beats and %0d with out_last", f, field_beats[f], field_lasts[f]));
    end
    check(field_beats[1] >= CUT_AT_BEAT && field_lasts[1] == 0, "field cut by the core reset");
    check(known_hits == 2 * KNOWN, "not every worked beat was seen");
    check(pending_at_close, "no beat waiting at the output when the core ports closed");
    check(offered_closed[0] > 0 && offered_closed[1] > 0, "no source word offered while the core ports were closed");
    check(resumed >= 0 && resumed <= core_windows[$].rise + 4 + longint'(FLAG_CLEAR_CYCLES) + 4, "previous stream not taking words after the core reset");
    check(taken[0] == words[0].size() && taken[1] == words[1].size(),
          $sformatf("words taken %0d and %0d of %0d", taken[0], taken[1], words[0].size()));
    check(rr_expect.size() == 0, "read-return words still expected");
    check(windows.size() == 3 && rr_first_after_reset == 3, "no read-return word offered in the first cycle after a fabric reset");
    check(rr_dropped > 0, "no read-return word offered during a fabric reset");

    $display("core: first release after edge %0d, first words taken at edges %0d and %0d",
             core_release, first_take[0], first_take[1]);
    $display("fields: %0d, %0d and %0d beats; core reset in traffic after edge %0d, released after %0d, taking again at edge %0d",
             field_beats[0], field_beats[1], field_beats[2], core_windows[$].fall, core_windows[$].rise, resumed);
    $display("read return: %0d offered, %0d dropped in reset, %0d delivered", rr_offered, rr_dropped, rr_delivered);
    if (errors == 0) begin
      $display("PASS top_smoke (PROJ_LANES=%0d)", PROJ_LANES);
    end else begin
      $fatal(1, "FAIL top_smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
