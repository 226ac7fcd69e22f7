module vrt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vrt_pkg::*;
  import vrt_model_pkg::*;
  import vrt_stim_pkg::*;

  localparam int BEATS_PER_ROW = FIELD_COLS / 2;
  localparam int BEATS_PER_FIELD = BEATS_PER_ROW * FIELD_ROWS;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam int STALL_LIMIT = 40000;
  // rows 4 to 133 raise F, and the field's end sends one more marker
  localparam int FIELD_CYCLES_TWO_LANES = 1 + FIELD_BLOCKS + (FIELD_ROWS - 5) + 1;
  localparam int ERROR_LIMIT = 10;

  // clocks and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // source streams, index 0 previous and 1 next
  logic src_valid[2];
  logic src_cfg[2];
  logic [63:0] src_data[2];
  logic src_ready[2];

  logic out_valid;
  logic out_last;
  logic [BEAT_W-1:0] out_data;
  logic out_ready;

  logic rr_in_valid;
  logic [RR_W-1:0] rr_in_data;
  logic rr_out_valid;
  logic [RR_W-1:0] rr_out_data;

  logic [23:0] scan_out;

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
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int last_progress = 0;
  bit finished = 1'b0;
  vrt_model model;
  stream_source source[2];
  rng out_random;
  rng rr_random;
  rng script_random;

  function automatic string stream_name(int stream);
    return (stream == PREV) ? "prev" : "next";
  endfunction

  function void finish_fail(string reason);
    finished = 1'b1;
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
    if (errors >= ERROR_LIMIT && !finished) begin
      finish_fail("error limit reached");
    end
  endfunction

  // The ports' state is unknown until the core reset has acted at power-up,
  // from the third clock edge with rst_n low, so the sources wait four edges.
  bit sources_on = 1'b0;

  initial begin
    repeat (4) @(posedge clk);
    sources_on = 1'b1;
  end

  // source drivers
  for (genvar s = 0; s < 2; s++) begin : g_source
    always @(posedge clk) begin
      bit cfg;
      logic [63:0] data;
      if (source[s] != null && sources_on) begin
        if (src_valid[s] !== 1'b1 || src_ready[s] === 1'b1 || source[s].drop_held) begin
          source[s].drop_held = 1'b0;
          if (source[s].advance(cfg, data)) begin
            src_valid[s] <= 1'b1;
            src_cfg[s] <= cfg;
            src_data[s] <= data;
          end else begin
            src_valid[s] <= 1'b0;
          end
        end
      end
    end

    initial begin
      src_valid[s] = 1'b0;
      src_cfg[s] = 1'b0;
      src_data[s] = '0;
    end
  end

  // output handshake
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HELD
  } ready_mode_e;

  ready_mode_e ready_mode = READY_ALWAYS;
  int ready_percent = 100;

  initial out_ready = 1'b0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_RANDOM: out_ready <= (out_random != null) && out_random.chance(ready_percent);
      default: out_ready <= 1'b0;
    endcase
  end

  // core monitor and scoreboard
  logic [3:0] core_pin_history = 4'b0000;
  bit core_in_reset = 1'b1;
  bit core_was_in_reset = 1'b1;
  int core_startup = 0;
  int since_release = 0;
  bit first_ready_pending[2] = '{1'b1, 1'b1};
  bit seek_ready[2] = '{1'b0, 1'b0};
  int first_ready_cycle[2];
  int resets_seen = 0;
  int out_field = 0;
  int out_beat = 0;
  int fields_total = 0;
  int beats_total = 0;
  int words_taken[2] = '{0, 0};
  int first_block_cycle[2][int];
  int stalled_cycles = 0;
  int band_full_holds = 0;
  int max_skew_rows = 0;
  logic held_valid = 1'b0;
  logic held_ready = 1'b0;
  logic held_last;
  logic [BEAT_W-1:0] held_data;

  function automatic string record_text(logic [31:0] record);
    return $sformatf("vx %0d vy %0d depth %0d conf %0d src %0d", record_vx(record), record_vy(record),
                     record[DEPTH_LSB +: DEPTH_W], record[CONF_LSB +: CONF_W], record[SRC_BIT]);
  endfunction

  function void check_beat();
    vrt_field field;
    logic [BEAT_W-1:0] expected;
    bit expected_last;
    int row;
    int col;
    field = model.field(out_field);
    row = out_beat / BEATS_PER_ROW;
    col = STRIPE_COLS * (out_beat % STRIPES) + 2 * ((out_beat % BEATS_PER_ROW) / STRIPES);
    if (field == null) begin
      fail($sformatf("output beat %0d of field %0d before the field has started on both streams", out_beat, out_field));
    end else begin
      if (!field.row_final(row)) begin
        fail($sformatf("field %0d row %0d column %0d output before the row is final (prev %0d blocks, next %0d blocks)",
                       out_field, row, col, field.blocks[PREV], field.blocks[NEXT]));
      end
      expected = field.beat(out_beat);
      expected_last = (out_beat == BEATS_PER_FIELD - 1);
      if (out_last !== expected_last) begin
        fail($sformatf("field %0d beat %0d row %0d column %0d: out_last %b, expected %b", out_field, out_beat, row, col,
                       out_last, expected_last));
      end
      for (int part = 0; part < 4; part++) begin
        if (out_data[32 * part +: 32] !== expected[32 * part +: 32]) begin
          fail($sformatf("field %0d beat %0d row %0d column %0d %s: got %h (%s), expected %h (%s)", out_field, out_beat,
                         row, col + part / 2, (part % 2 == 0) ? "foreground" : "background", out_data[32 * part +: 32],
                         record_text(out_data[32 * part +: 32]), expected[32 * part +: 32],
                         record_text(expected[32 * part +: 32])));
        end
      end
    end
    beats_total++;
    out_beat++;
    if (out_beat == BEATS_PER_FIELD) begin
      model.retire(out_field);
      out_field++;
      out_beat = 0;
      fields_total++;
    end
  endfunction

  // source rows taken since the streams started, counting every field as whole
  function automatic int stream_row(int stream);
    vrt_field field;
    field = model.field(model.current[stream]);
    return FIELD_ROWS * model.current[stream] + ((field == null) ? 0 : field.blocks[stream] / FIELD_COLS);
  endfunction

  function void take_word(int stream);
    vrt_field field;
    if (!model.may_take(stream)) begin
      fail($sformatf("%s stream took a word while waiting for the other stream's field start", stream_name(stream)));
    end
    model.take(stream, src_cfg[stream], src_data[stream]);
    words_taken[stream]++;
    last_progress = cycle;
    if (model.running() && stream_row(PREV) - stream_row(NEXT) > max_skew_rows) begin
      max_skew_rows = stream_row(PREV) - stream_row(NEXT);
    end
    if (model.running() && stream_row(NEXT) - stream_row(PREV) > max_skew_rows) begin
      max_skew_rows = stream_row(NEXT) - stream_row(PREV);
    end
    if (!src_cfg[stream] && model.running()) begin
      field = model.field(model.current[stream]);
      if (field != null && field.blocks[stream] == 1) begin
        first_block_cycle[stream][model.current[stream]] = cycle;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    // ports close at the third edge after the pin falls, and the logic is in reset from the fourth
    core_in_reset = !(core_pin_history[2] && core_pin_history[3]);
    if (core_startup < 5) begin
      core_startup++;
    end else if (core_in_reset) begin
      assert (src_ready[PREV] === 1'b0 && src_ready[NEXT] === 1'b0)
      else fail("src ready high while the core logic is in reset");
      assert (out_valid === 1'b0)
      else fail("out_valid high while the core logic is in reset");
    end else begin
      since_release++;
      assert (since_release > FLAG_CLEAR_CYCLES || (src_ready[PREV] === 1'b0 && src_ready[NEXT] === 1'b0))
      else fail($sformatf("src ready high %0d cycles after the core reset ended, before the band was cleared",
                          since_release));
      assert (!$isunknown({src_ready[PREV], src_ready[NEXT], out_valid}))
      else fail("unknown value on src ready or out_valid");

      // output beats
      if (held_valid === 1'b1 && held_ready !== 1'b1) begin
        assert (out_valid === 1'b1 && out_last === held_last && out_data === held_data)
        else fail("out_valid, out_last or out_data changed while out_ready was low");
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_beat();
        last_progress = cycle;
      end

      // words taken
      for (int s = 0; s < 2; s++) begin
        if (first_ready_pending[s] && src_ready[s] === 1'b1) begin
          first_ready_pending[s] = 1'b0;
          first_ready_cycle[s] = since_release;
          assert (src_valid[s] === 1'b1)
          else fail($sformatf("bench offered no %s word in the first ready cycle after reset", stream_name(s)));
        end
        assert (!(model.state[s] == SEEK && src_ready[s] === 1'b1 && seek_ready[s]))
        else fail($sformatf("%s ready high in two cycles in a row while the stream discards", stream_name(s)));
        seek_ready[s] = (model.state[s] == SEEK) && (src_ready[s] === 1'b1);
        if (src_valid[s] === 1'b1 && src_ready[s] === 1'b1) begin
          take_word(s);
        end
      end
      stalled_cycles = (src_valid[PREV] === 1'b1 && src_ready[PREV] !== 1'b1 && src_valid[NEXT] === 1'b1 &&
                        src_ready[NEXT] !== 1'b1) ? stalled_cycles + 1 : 0;
    end
    if (core_in_reset) begin
      if (!core_was_in_reset) begin
        resets_seen++;
      end
      since_release = 0;
      first_ready_pending = '{1'b1, 1'b1};
      seek_ready = '{1'b0, 1'b0};
      model.reset();
      first_block_cycle[PREV].delete();
      first_block_cycle[NEXT].delete();
      out_field = 0;
      out_beat = 0;
    end
    core_was_in_reset = core_in_reset;
    held_valid = out_valid;
    held_ready = out_ready;
    held_last = out_last;
    held_data = out_data;
    core_pin_history = {core_pin_history[2:0], rst_n};

    if (!finished && cycle - last_progress > STALL_LIMIT) begin
      $display("watchdog: prev %0d words, next %0d words, field %0d beat %0d", words_taken[PREV], words_taken[NEXT],
               out_field, out_beat);
      finish_fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
    end
  end

  // read-return driver and checker
  int rr_percent = 60;
  int rr_force = 0;
  int rr_checked = 0;
  int fab_startup = 0;
  logic [3:0] fab_pin_history = 4'b0000;
  bit rr_taken[2] = '{1'b0, 1'b0};
  logic [RR_W-1:0] rr_taken_data[2];
  logic [RR_W-1:0] rr_out_previous;
  bit rr_hold_armed = 1'b0;
  int fab_since_release = 0;
  int fab_pin_high = 0;
  bit rr_first_pending = 1'b0;

  initial begin
    rr_in_valid = 1'b0;
    rr_in_data = '0;
  end

  always @(posedge fab_clk) begin
    if (rr_random != null) begin
      rr_in_valid <= (rr_force > 0) || rr_random.chance(rr_percent);
      for (int i = 0; i < RR_W / 32; i++) begin
        rr_in_data[32 * i +: 32] <= rr_random.next();
      end
    end
    if (rr_force > 0) begin
      rr_force--;
    end
  end

  always @(posedge fab_clk) begin
    bit gate;
    bit expected_valid;
    gate = fab_pin_history[2];
    expected_valid = gate && rr_taken[1];
    if (fab_startup < 5) begin
      fab_startup++;
    end else begin
      assert (rr_out_valid === expected_valid)
      else fail($sformatf("rr_out_valid %b, expected %b (%0d fab_clk edges after the fabric reset ended)", rr_out_valid,
                          expected_valid, fab_since_release));
      if (expected_valid) begin
        assert (rr_out_data === rr_taken_data[1])
        else fail("rr_out_data is not the word taken two fab_clk edges earlier");
        rr_checked++;
        rr_hold_armed = 1'b1;
        if (rr_first_pending) begin
          rr_first_pending = 1'b0;
          $display("fabric reset: first read-return word taken at fab_clk edge %0d after the pin rose", fab_pin_high - 1);
        end
      end else if (rr_hold_armed) begin
        assert (rr_out_data === rr_out_previous)
        else fail("rr_out_data changed while rr_out_valid was low");
      end
    end
    if (gate) begin
      fab_since_release++;
    end else begin
      fab_since_release = 0;
      rr_first_pending = fab_startup >= 5;
    end
    fab_pin_high = (fab_rst_n === 1'b1) ? fab_pin_high + 1 : 0;
    rr_out_previous = rr_out_data;
    rr_taken[1] = rr_taken[0];
    rr_taken_data[1] = rr_taken_data[0];
    rr_taken[0] = gate && fab_pin_history[3] && rr_in_valid === 1'b1;
    rr_taken_data[0] = rr_in_data;
    fab_pin_history = {fab_pin_history[2:0], fab_rst_n};
  end

  // reset pulses at a random phase of their clock
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(script_random.below(1000)) / 1000.0));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(script_random.below(1000)) / 1000.0));
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge fab_clk);
    #(FAB_PERIOD_NS * (0.1 + 0.8 * real'(script_random.below(1000)) / 1000.0));
    fab_rst_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    #(FAB_PERIOD_NS * (0.1 + 0.8 * real'(script_random.below(1000)) / 1000.0));
    // words on every edge around the release, so that the first one the pipeline may take is offered
    rr_force = 10;
    fab_rst_n = 1'b1;
  endtask

  task automatic release_resets();
    fork
      begin
        repeat (8) @(posedge clk);
        #(period_ns * (0.1 + 0.8 * real'(script_random.below(1000)) / 1000.0));
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge fab_clk);
        #(FAB_PERIOD_NS * (0.1 + 0.8 * real'(script_random.below(1000)) / 1000.0));
        rr_force = 10;
        fab_rst_n = 1'b1;
      end
    join
  endtask

  // script helpers, which act between clock edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_fields(int count);
    while (fields_total < count) @(negedge clk);
  endtask

  task automatic wait_blocks(int stream, int field_index, int count);
    vrt_field field;
    forever begin
      @(negedge clk);
      field = model.field(field_index);
      if (model.current[stream] > field_index) break;
      if (model.current[stream] == field_index && field != null && field.blocks[stream] >= count) break;
    end
  endtask

  task automatic wait_core_reset();
    while (!core_in_reset) @(negedge clk);
  endtask

  function automatic field_plan plan(pattern_e pattern, int number, int phase, int stream);
    field_plan result;
    result = new(pattern, seed * 64 + number, number, phase, stream);
    return result;
  endfunction

  task automatic queue_field(pattern_e pattern, int number, int phase, int count = FIELD_BLOCKS);
    for (int s = 0; s < 2; s++) begin
      source[s].push_field(plan(pattern, number, phase, s), count);
    end
  endtask

  task automatic finish_run(int fields_expected);
    wait_fields(fields_expected);
    wait_cycles(400);
    $display("run %s seed %0d: %0d fields, %0d beats checked, %0d prev and %0d next words taken, %0d read-return words, %0d core resets",
             test_name, seed, fields_total, beats_total, words_taken[PREV], words_taken[NEXT], rr_checked,
             resets_seen);
    if (fields_total != fields_expected || out_beat != 0) begin
      fail($sformatf("%0d fields and %0d beats output, expected %0d fields", fields_total, out_beat, fields_expected));
    end
    if (rr_checked == 0) begin
      fail("no read-return word was checked");
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // sustained full-rate traffic over three fields
  task automatic run_workload();
    int field_cycles[2];
    queue_field(PAT_NATURAL, 0, 20);
    queue_field(PAT_NATURAL, 1, 36);
    queue_field(PAT_NATURAL, 2, 52);
    release_resets();
    wait_fields(3);
    for (int s = 0; s < 2; s++) begin
      field_cycles[s] = first_block_cycle[s][2] - first_block_cycle[s][1];
    end
    $display("FIGURE field_cycles %0d", field_cycles[PREV]);
    $display("FIGURE lanes %0d", PROJ_LANES);

    // both streams at the specification's steady-state figure
    for (int s = 0; s < 2; s++) begin
      if (PROJ_LANES == 2 && field_cycles[s] != FIELD_CYCLES_TWO_LANES) begin
        fail($sformatf("a field of the %s stream took %0d cycles in steady state, expected %0d", stream_name(s),
                       field_cycles[s], FIELD_CYCLES_TWO_LANES));
      end
    end
    finish_run(3);
  endtask

  // random records to the limits of the format, with gaps on both sides
  task automatic run_random();
    int phase;
    phase = script_random.below(64);
    for (int s = 0; s < 2; s++) begin
      source[s].push_start(plan(PAT_RANDOM, 0, 63, s));
      source[s].push_blocks_with_settings(plan(PAT_RANDOM, 0, 63, s), 0, FIELD_BLOCKS - 1, 1);
      source[s].push_start(plan(PAT_RANDOM, 1, 0, s));
      source[s].push_blocks_with_settings(plan(PAT_RANDOM, 1, 0, s), 0, FIELD_BLOCKS - 1, 1);
      source[s].push_field(plan(PAT_RANDOM, 2, phase, s), FIELD_BLOCKS / 3);
      source[s].push_start(plan(PAT_RANDOM, 3, 1, s));
    end
    source[PREV].gap_percent = 10;
    source[NEXT].gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    release_resets();
    finish_run(3);
  endtask

  // static scene and records converging on both halves of one word, streams in lock step
  task automatic run_collide();
    queue_field(PAT_STATIC, 0, 32);
    queue_field(PAT_CLUSTER, 1, 28);
    queue_field(PAT_STATIC, 2, 0, FIELD_BLOCKS / 4);
    for (int s = 0; s < 2; s++) source[s].push_start(plan(PAT_STATIC, 3, 0, s));
    release_resets();
    finish_run(3);
  endtask

  // one field then idle sources, then two fields back to back with holes on the first and last rows
  task automatic run_fields();
    queue_field(PAT_ROW_HOLES, 0, 24);
    release_resets();
    wait_fields(1);
    wait_cycles(500);
    queue_field(PAT_ROW_HOLES, 1, 40);
    queue_field(PAT_ROW_HOLES, 2, 16);

    // A field closed early, then a field with no blocks. The field after it must not
    // open before the readout has passed the closed field's rows.
    queue_field(PAT_ROW_HOLES, 3, 8, 12 * FIELD_COLS);
    for (int s = 0; s < 2; s++) source[s].push_start(plan(PAT_ROW_HOLES, 4, 56, s));
    queue_field(PAT_ROW_HOLES, 5, 32, 20 * FIELD_COLS);
    for (int s = 0; s < 2; s++) source[s].push_start(plan(PAT_ROW_HOLES, 6, 0, s));
    finish_run(6);
  endtask

  // streams rows apart over a phase change, and each stream stalled alone
  task automatic run_skew();
    field_plan first[2];
    field_plan second[2];
    for (int s = 0; s < 2; s++) begin
      first[s] = plan(PAT_NATURAL, 0, 16, s);
      second[s] = plan(PAT_NATURAL, 1, 48, s);
    end
    source[PREV].push_field(first[PREV], FIELD_BLOCKS);
    source[PREV].push_start(second[PREV]);
    source[PREV].push_blocks(second[PREV], 0, 50 * FIELD_COLS - 1);
    source[PREV].push_pause(3000);
    source[PREV].push_blocks(second[PREV], 50 * FIELD_COLS, FIELD_BLOCKS - 1);
    source[NEXT].push_start(first[NEXT]);
    source[NEXT].push_blocks(first[NEXT], 0, 130 * FIELD_COLS - 1);
    source[NEXT].push_pause(2500);
    source[NEXT].push_blocks(first[NEXT], 130 * FIELD_COLS, FIELD_BLOCKS - 1);
    source[NEXT].push_start(second[NEXT]);
    source[NEXT].push_blocks(second[NEXT], 0, 90 * FIELD_COLS - 1);
    source[NEXT].push_pause(3000);
    source[NEXT].push_blocks(second[NEXT], 90 * FIELD_COLS, FIELD_BLOCKS - 1);
    release_resets();
    wait_fields(2);
    $display("streams up to %0d source rows apart", max_skew_rows);
    if (max_skew_rows < 3) begin
      fail($sformatf("streams only %0d rows apart at most", max_skew_rows));
    end
    finish_run(2);
  endtask

  // core reset alone in mid-traffic while the sources go on with the open field
  task automatic run_core_reset();
    queue_field(PAT_NATURAL, 0, 20, 40 * FIELD_COLS);
    queue_field(PAT_NATURAL, 1, 44, 12000);
    queue_field(PAT_NATURAL, 2, 8);
    release_resets();
    wait_fields(1);
    wait_blocks(PREV, 1, 6000 + script_random.below(3000));
    core_reset_pulse(3 + script_random.below(6));
    wait_cycles(40);
    $display("core reset: first ready %0d and %0d cycles after release", first_ready_cycle[PREV],
             first_ready_cycle[NEXT]);
    finish_run(2);
  endtask

  // streams restarting after a core reset, each with its own field starts; every
  // field but the last is cut short, so a stream that seeks past it meets the next
  task automatic restart_streams(int prev_numbers[$], int next_numbers[$], bit prev_first);
    int numbers[$];
    wait_core_reset();
    for (int s = 0; s < 2; s++) begin
      source[s].flush();
      source[s].drop_held = 1'b1;
    end
    source[prev_first ? NEXT : PREV].push_blocks(plan(PAT_RANDOM, 14, 32, prev_first ? NEXT : PREV), 0, 40);
    for (int s = 0; s < 2; s++) begin
      numbers = (s == PREV) ? prev_numbers : next_numbers;
      foreach (numbers[i]) begin
        source[s].push_field(plan(PAT_NATURAL, numbers[i], (9 * numbers[i] + 38 * s + 12) % 64, s),
                             (i == numbers.size() - 1) ? 12 * FIELD_COLS : 200);
      end
    end
  endtask

  function automatic string number_list(int numbers[$]);
    string text;
    text = "";
    foreach (numbers[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", numbers[i])};
    return text;
  endfunction

  // one core reset, then both streams run with the field that the rule picks
  task automatic resync_episode(string name, int prev_numbers[$], int next_numbers[$], bit prev_first,
                                int prev_seeks, int next_seeks);
    int number;
    number = prev_numbers[prev_numbers.size() - 1];
    fork
      core_reset_pulse(3 + script_random.below(4));
      restart_streams(prev_numbers, next_numbers, prev_first);
    join
    while (out_beat < 4 * BEATS_PER_ROW) @(negedge clk);
    $display("resync %s: prev starts %s, next starts %s; running field %0d after %0d and %0d seeks", name,
             number_list(prev_numbers), number_list(next_numbers), model.number[PREV], model.seeks[PREV],
             model.seeks[NEXT]);
    if (!model.running() || model.number[PREV] != number || model.number[NEXT] != number ||
        model.seeks[PREV] != prev_seeks || model.seeks[NEXT] != next_seeks) begin
      fail($sformatf("resync %s did not run field %0d after %0d and %0d seeks", name, number, prev_seeks,
                     next_seeks));
    end
  endtask

  // A core reset while the next stream waits after taking its field start. The
  // sources go on, and the start taken before the reset must not count.
  task automatic stale_start_episode();
    fork
      core_reset_pulse(3 + script_random.below(4));
      begin
        wait_core_reset();
        for (int s = 0; s < 2; s++) begin
          source[s].flush();
          source[s].drop_held = 1'b1;
        end
        source[PREV].push_blocks(plan(PAT_RANDOM, 12, 32, PREV), 0, 299);
        for (int s = 0; s < 2; s++) begin
          source[s].push_field(plan(PAT_NATURAL, 7, 44, s), 200);
          source[s].push_field(plan(PAT_NATURAL, 8, 20, s), 12 * FIELD_COLS);
        end
      end
    join
    while (model.state[NEXT] != WAIT) @(negedge clk);
    wait_cycles(10 + script_random.below(20));
    core_reset_pulse(3 + script_random.below(4));
    while (out_beat < 4 * BEATS_PER_ROW) @(negedge clk);
    $display("resync stale start: running field %0d after %0d and %0d seeks", model.number[PREV], model.seeks[PREV],
             model.seeks[NEXT]);
    if (!model.running() || model.number[PREV] != 8 || model.number[NEXT] != 8 || model.seeks[PREV] != 1 ||
        model.seeks[NEXT] != 0) begin
      fail("resync stale start did not run field 8 after one seek of the previous stream");
    end
  endtask

  task automatic run_resync();
    int episode_fields;
    queue_field(PAT_NATURAL, 0, 20, 20 * FIELD_COLS);
    release_resets();
    wait_blocks(PREV, 0, 12 * FIELD_COLS);

    resync_episode("prev newer", '{6}, '{5, 6}, 1'b0, 0, 1);
    resync_episode("next newer across the wrap", '{15, 1}, '{1}, 1'b1, 1, 0);

    // next is older and overshoots to 6, so prev becomes the older one
    resync_episode("overshoot", '{5, 6}, '{3, 6}, 1'b1, 1, 1);

    // at a difference of 8 prev yields, whichever stream starts first
    resync_episode("8 apart, prev last", '{2, 10}, '{10}, 1'b0, 1, 0);
    resync_episode("8 apart, prev first", '{12, 4}, '{4}, 1'b1, 1, 0);
    stale_start_episode();

    // Equal numbers, then a field closed after three rows. The next field's rows
    // are 140 ahead of the band's reset value and must wait until it is read out.
    fork
      core_reset_pulse(3 + script_random.below(4));
      begin
        wait_core_reset();
        for (int s = 0; s < 2; s++) begin
          source[s].flush();
          source[s].drop_held = 1'b1;
        end
        source[NEXT].push_blocks(plan(PAT_RANDOM, 13, 32, NEXT), 0, 99);
        for (int s = 0; s < 2; s++) begin
          source[s].push_field(plan(PAT_NATURAL, 9, 40, s), 3 * FIELD_COLS);
          source[s].push_field(plan(PAT_NATURAL, 10, 24, s), 20 * FIELD_COLS);
          source[s].push_start(plan(PAT_NATURAL, 11, 40, s));
        end
      end
    join
    episode_fields = fields_total;
    $display("resync: first ready %0d and %0d cycles after release", first_ready_cycle[PREV], first_ready_cycle[NEXT]);
    finish_run(episode_fields + 2);
  endtask

  // fabric resets alone in mid-traffic while the core goes on
  task automatic run_fabric_reset();
    queue_field(PAT_NATURAL, 0, 24);
    queue_field(PAT_NATURAL, 1, 40, 40 * FIELD_COLS);
    for (int s = 0; s < 2; s++) source[s].push_start(plan(PAT_NATURAL, 2, 0, s));
    release_resets();
    for (int i = 0; i < 3; i++) begin
      wait_cycles(6000 + script_random.below(4000));
      fabric_reset_pulse(3 + script_random.below(4));
    end
    finish_run(2);
  endtask

  // hold out_ready low until both streams have stalled on the full band
  task automatic hold_until_full(int count, int spacing);
    int held_cycles;
    int full_cycles;
    for (int i = 0; i < count; i++) begin
      wait_cycles(spacing + script_random.below(spacing));
      ready_mode = READY_HELD;
      held_cycles = 0;
      full_cycles = 0;
      while ((full_cycles < 100 || held_cycles < 300) && held_cycles < 6000) begin
        @(negedge clk);
        held_cycles++;
        full_cycles = (stalled_cycles > 0) ? full_cycles + 1 : 0;
      end
      $display("out_ready held low for %0d cycles, the last %0d with both streams stalled", held_cycles, full_cycles);
      if (full_cycles >= 100) band_full_holds++;
      ready_mode = READY_RANDOM;
    end
  endtask

  // output throttled and held until the band is full, with holes on stripe edge columns
  task automatic run_throttle();
    queue_field(PAT_COL_HOLES, 0, 32);
    queue_field(PAT_COL_HOLES, 1, 24);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    release_resets();
    fork
      hold_until_full(4, 5000);
    join_none
    wait_fields(2);
    if (band_full_holds == 0) begin
      fail("out_ready was never held until the band was full");
    end
    finish_run(2);
  endtask

  // one stripe slowed by its own bank traffic while its neighbours run ahead, then
  // each stripe in turn given more requests of one layer than its lane can write,
  // from the previous field at phase 63 and from the next field at phase 1
  task automatic run_edges();
    queue_field(PAT_STARVE, 0, 32);
    queue_field(PAT_STARVE, 1, 24);
    queue_field(PAT_FLOOD, 2, 63);
    queue_field(PAT_FLOOD, 3, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    release_resets();
    fork
      hold_until_full(6, 2500);
    join_none
    finish_run(4);
  endtask

  // a pan that leaves column 0 empty, a short field, and a long one with settings between blocks
  task automatic run_pan();
    queue_field(PAT_PAN, 0, 32);
    queue_field(PAT_PAN, 1, 40, 30 * FIELD_COLS);
    for (int s = 0; s < 2; s++) begin
      source[s].push_start(plan(PAT_PAN, 2, 24, s));
      source[s].push_blocks_with_settings(plan(PAT_PAN, 2, 24, s), 0, FIELD_BLOCKS + 400, 1);
      source[s].push_word(1'b1, 64'h2000_0000_0000_0001);
      source[s].push_start(plan(PAT_PAN, 3, 24, s));
      source[s].push_blocks(plan(PAT_PAN, 3, 24, s), 0, 99);
    end
    release_resets();
    finish_run(3);
  endtask

  // A stripe's foreground lane backed up behind each row's end while its background
  // lane runs free, then a stripe that releases its rows last while a stream waits
  // for the band.
  task automatic run_band();
    field_plan burst;
    field_plan late;
    for (int s = 0; s < 2; s++) begin
      burst = plan(PAT_BURST, 0, 57, s);
      source[s].push_start(burst);
      // A pause in each row lets the readout wait for the row end, and the streams
      // meet again before the last 48 blocks, so that both bursts overlap.
      for (int row = 0; row < FIELD_ROWS; row++) begin
        source[s].push_blocks(burst, row * FIELD_COLS, row * FIELD_COLS + 191);
        source[s].push_pause(120);
        source[s].push_sync();
        if (s == NEXT) source[s].push_pause(1 + script_random.below(12));
        source[s].push_blocks(burst, row * FIELD_COLS + 192, row * FIELD_COLS + FIELD_COLS - 1);
      end

      // The next stream starts ten rows late, so that the previous one waits for the
      // band, and it pauses before each row, so that its dense start of a row meets
      // the end of the readout's row at some of them.
      late = plan(PAT_RELEASE, 1, (s == PREV) ? 57 : 7, s);
      source[s].push_start(late);
      if (s == NEXT) source[s].push_pause(2500);
      for (int row = 0; row < FIELD_ROWS; row++) begin
        if (s == NEXT) source[s].push_pause(1 + script_random.below(250));
        source[s].push_blocks(late, row * FIELD_COLS, row * FIELD_COLS + FIELD_COLS - 1);
      end
    end
    release_resets();
    finish_run(2);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    for (int s = 0; s < 2; s++) begin
      source[s] = new(seed, s);
    end
    source[PREV].peer = source[NEXT];
    source[NEXT].peer = source[PREV];
    out_random = new(seed, 3);
    rr_random = new(seed, 4);
    script_random = new(seed, 5);
    $display("run %s seed %0d clk period %0.3f ns, %0d projection lanes", test_name, seed, period_ns, PROJ_LANES);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "collide": run_collide();
      "fields": run_fields();
      "skew": run_skew();
      "core_reset": run_core_reset();
      "resync": run_resync();
      "fabric_reset": run_fabric_reset();
      "throttle": run_throttle();
      "edges": run_edges();
      "pan": run_pan();
      "band": run_band();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
