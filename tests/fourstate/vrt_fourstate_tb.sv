module vrt_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vrt_pkg::*;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam int ARM_EDGES = 4;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 60000;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  logic               src_valid [2];
  logic               src_cfg [2];
  logic [63:0]        src_data [2];
  logic               src_ready [2];
  logic               out_valid;
  logic               out_last;
  logic [BEAT_W-1:0]  out_data;
  logic               out_ready;
  logic               rr_in_valid;
  logic [RR_W-1:0]    rr_in_data;
  logic               rr_out_valid;
  logic [RR_W-1:0]    rr_out_data;
  logic [23:0]        scan_out;

  // Scan inputs and every data input without its valid are left unknown, so
  // that no control output can depend on them.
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
    .scan_in        (24'bx),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int clk_edges = 0;
  int fab_edges = 0;
  int clk_checked = 0;
  int fab_checked = 0;
  int beats = 0;
  int lasts = 0;
  int words [2] = '{0, 0};
  int rr_words = 0;
  int last_progress = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s", text);
    end
  endfunction

  // Both reset pins are low from time 0, so each domain's reset has taken
  // effect from the fourth edge of its clock on.
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= ARM_EDGES) begin
      clk_checked++;
      if ($isunknown({src_ready[0], src_ready[1], out_valid, out_last})) begin
        fail($sformatf("clk edge %0d: src_prev_ready %b src_next_ready %b out_valid %b out_last %b", clk_edges,
                       src_ready[0], src_ready[1], out_valid, out_last));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail($sformatf("clk edge %0d: out_data unknown while out_valid is 1", clk_edges));
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        beats++;
        lasts += (out_last === 1'b1);
        last_progress = clk_edges;
      end
      for (int s = 0; s < 2; s++) begin
        if (src_valid[s] === 1'b1 && src_ready[s] === 1'b1) begin
          words[s]++;
          last_progress = clk_edges;
        end
      end
    end
  end

  always @(posedge fab_clk) begin
    fab_edges++;
    if (fab_edges >= ARM_EDGES) begin
      fab_checked++;
      if ($isunknown(rr_out_valid)) begin
        fail($sformatf("fab_clk edge %0d: rr_out_valid unknown", fab_edges));
      end
      if (rr_out_valid === 1'b1) begin
        rr_words++;
        if ($isunknown(rr_out_data)) begin
          fail($sformatf("fab_clk edge %0d: rr_out_data unknown while rr_out_valid is 1", fab_edges));
        end
      end
    end
  end

  // source streams: a field start, then blocks, with gaps in which data is unknown
  typedef struct {
    bit          cfg;
    logic [63:0] data;
  } word_t;

  word_t pending [2][$];

  function automatic logic [63:0] start_word(int number, int phase);
    logic [63:0] word;
    word = '0;
    word[OPCODE_LSB +: 4] = OP_FIELD_START;
    word[FIELD_NUM_LSB +: FIELD_NUM_W] = FIELD_NUM_W'(number);
    word[PHASE_LSB +: PHASE_W] = PHASE_W'(phase);
    return word;
  endfunction

  function automatic void queue_field(int number, int phase, int blocks);
    word_t word;
    for (int s = 0; s < 2; s++) begin
      word.cfg = 1'b1;
      word.data = start_word(number, phase);
      pending[s].push_back(word);
      for (int i = 0; i < blocks; i++) begin
        word.cfg = 1'b0;
        word.data = {draw(), draw()};
        pending[s].push_back(word);
      end
    end
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_source
    initial begin
      src_valid[s] = 1'b0;
      src_cfg[s] = 1'bx;
      src_data[s] = 'x;
    end

    always @(posedge clk) begin
      if (src_valid[s] !== 1'b1 || src_ready[s] === 1'b1) begin
        if (pending[s].size() > 0 && draw() % 8 != 0) begin
          src_valid[s] <= 1'b1;
          src_cfg[s] <= pending[s][0].cfg;
          src_data[s] <= pending[s][0].data;
          void'(pending[s].pop_front());
        end else begin
          src_valid[s] <= 1'b0;
          src_cfg[s] <= 1'bx;
          src_data[s] <= 'x;
        end
      end
    end
  end

  initial out_ready = 1'b0;

  always @(posedge clk) begin
    out_ready <= (draw() % 4 != 0);
  end

  initial begin
    rr_in_valid = 1'b0;
    rr_in_data = 'x;
  end

  always @(posedge fab_clk) begin
    if (draw() % 2 == 0) begin
      rr_in_valid <= 1'b1;
      for (int i = 0; i < RR_W / 32; i++) begin
        rr_in_data[32 * i +: 32] <= draw();
      end
    end else begin
      rr_in_valid <= 1'b0;
      rr_in_data <= 'x;
    end
  end

  task automatic core_pulse(int cycles);
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD_NS * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic fabric_pulse(int cycles);
    @(posedge fab_clk);
    #(FAB_PERIOD_NS * 0.7);
    fab_rst_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    #(FAB_PERIOD_NS * 0.4);
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_output(int beat_count, int last_count);
    while ((beats < beat_count || lasts < last_count) && clk_edges - last_progress < WATCHDOG_CYCLES) begin
      @(negedge clk);
    end
    if (beats < beat_count || lasts < last_count) begin
      fail($sformatf("watchdog: no transfer for %0d cycles after %0d beats", WATCHDOG_CYCLES, beats));
    end
  endtask

  // a short field, a core and a fabric reset in mid-traffic, then a field output whole
  initial begin
    queue_field(0, 20, 4 * FIELD_COLS);
    queue_field(1, 44, 3 * FIELD_COLS);
    fork
      begin
        repeat (8) @(posedge clk);
        #(CLK_PERIOD_NS * 0.4);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge fab_clk);
        #(FAB_PERIOD_NS * 0.2);
        fab_rst_n = 1'b1;
      end
    join
    wait_output(300, 0);
    fork
      core_pulse(4);
      fabric_pulse(3);
    join
    for (int s = 0; s < 2; s++) begin
      pending[s].delete();
    end
    queue_field(2, 36, 2 * FIELD_COLS);
    queue_field(3, 8, 10);
    wait_output(0, 1);
    repeat (50) @(posedge clk);

    $display("four-state: %0d clk and %0d fab_clk edges checked, %0d beats with %0d last, %0d and %0d words taken, %0d read-return words",
             clk_checked, fab_checked, beats, lasts, words[0], words[1], rr_words);
    if (lasts == 0 || rr_words == 0 || words[0] == 0 || words[1] == 0) begin
      fail("an output or a stream never moved");
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
