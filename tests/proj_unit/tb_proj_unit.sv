`timescale 1ns / 1ps

module tb_proj_unit;

  import vrt_pkg::*;

  typedef struct {
    int          port;
    bit          mark;
    int          stripe;
    int          col;
    int          row;
    logic [31:0] rec;
    longint      cycle;
  } req_t;

  typedef struct {
    longint due;
    int     port;
    int     stripe_mask;
  } credit_t;

  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  logic [1:0]                    src_valid;
  logic [1:0]                    src_cfg;
  logic [1:0][63:0]              src_data;
  logic [1:0]                    src_ready;
  logic [REQ_PORTS-1:0]          req_valid;
  logic [REQ_PORTS-1:0]          req_mark;
  logic [STRIPE_W*REQ_PORTS-1:0] req_stripe;
  logic [COL_W*REQ_PORTS-1:0]    req_col;
  logic [ROW_W*REQ_PORTS-1:0]    req_row;
  logic [REC_W*REQ_PORTS-1:0]    req_rec;
  logic [STRIPES*REQ_PORTS-1:0]  req_credit;
  logic [ROW_W-1:0]              rel_row;
  logic [3:0]                    scan_out;

  vrt_proj dut (
    .clk            (clk),
    .rst            (rst),
    .src_prev_valid (src_valid[0]),
    .src_prev_cfg   (src_cfg[0]),
    .src_prev_data  (src_data[0]),
    .src_prev_ready (src_ready[0]),
    .src_next_valid (src_valid[1]),
    .src_next_cfg   (src_cfg[1]),
    .src_next_data  (src_data[1]),
    .src_next_ready (src_ready[1]),
    .req_valid      (req_valid),
    .req_mark       (req_mark),
    .req_stripe     (req_stripe),
    .req_col        (req_col),
    .req_row        (req_row),
    .req_rec        (req_rec),
    .req_credit     (req_credit),
    .rel_row        (rel_row),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  // source words and the cycles at which they were taken
  logic [64:0] words_prev [$];
  logic [64:0] words_next [$];
  int          taken [2];
  longint      take_cycle_prev [$];
  longint      take_cycle_next [$];
  bit          hold_src [2];
  longint      cycle;
  longint      release_cycle;
  int          errors;

  // crossbar stand-in: credits come back after a delay
  req_t        log_q [$];
  credit_t     credit_q [$];
  int          credit_delay;
  int          outstanding [REQ_PORTS][STRIPES];

  // band release: fixed, or one behind the lowest final row of the streams
  bit          rel_follow;
  logic [7:0]  rel_fixed;
  logic [7:0]  final_seen [2];

  function automatic int word_count(int s);
    return (s == 0) ? words_prev.size() : words_next.size();
  endfunction

  function automatic logic [64:0] word_at(int s, int i);
    return (s == 0) ? words_prev[i] : words_next[i];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 2; s++) begin
      int next_index;
      next_index = taken[s];
      if (src_valid[s] && src_ready[s]) begin
        next_index = taken[s] + 1;
        if (s == 0) begin
          take_cycle_prev.push_back(cycle);
        end else begin
          take_cycle_next.push_back(cycle);
        end
      end
      taken[s] <= next_index;
      src_valid[s] <= !hold_src[s] && (next_index < word_count(s));
      {src_cfg[s], src_data[s]} <= (next_index < word_count(s)) ? word_at(s, next_index) : 65'b0;
    end
  end

  always @(posedge clk) begin
    logic [STRIPES*REQ_PORTS-1:0] pulse;
    pulse = '0;
    while (credit_q.size() > 0 && credit_q[0].due <= cycle) begin
      credit_t c;
      c = credit_q.pop_front();
      for (int s = 0; s < STRIPES; s++) begin
        if (c.stripe_mask[s]) begin
          pulse[STRIPES*c.port + s] = 1'b1;
          outstanding[c.port][s]--;
        end
      end
    end
    req_credit <= rst ? '0 : pulse;

    for (int p = 0; p < REQ_PORTS; p++) begin
      if (!rst && req_valid[p]) begin
        req_t r;
        credit_t c;
        r.port = p;
        r.mark = req_mark[p];
        r.stripe = int'(req_stripe[STRIPE_W*p +: STRIPE_W]);
        r.col = int'(req_col[COL_W*p +: COL_W]);
        r.row = int'(req_row[ROW_W*p +: ROW_W]);
        r.rec = req_rec[REC_W*p +: REC_W];
        r.cycle = cycle;
        log_q.push_back(r);
        c.due = cycle + longint'(credit_delay);
        c.port = p;
        c.stripe_mask = r.mark ? 15 : (1 << r.stripe);
        credit_q.push_back(c);
        for (int s = 0; s < STRIPES; s++) begin
          if (c.stripe_mask[s]) begin
            outstanding[p][s]++;
            if (outstanding[p][s] > XBAR_QUEUE_DEPTH) begin
              $error("port %0d stripe %0d spent a credit it did not hold", p, s);
              errors++;
            end
          end
        end
        if (r.mark) begin
          final_seen[r.rec[31]] = 8'(r.row);
        end
      end
    end
  end

  always @(posedge clk) begin
    logic [7:0] low;
    logic [7:0] gap;
    gap = final_seen[1] - final_seen[0];
    low = gap[7] ? final_seen[1] : final_seen[0];
    rel_row <= rel_follow ? low - 8'd1 : rel_fixed;
  end

  // helpers
  function automatic logic [31:0] record(int vx, int vy, int depth, int conf);
    logic [31:0] r;
    r = '0;
    r[9:0] = 10'(vx);
    r[18:10] = 9'(vy);
    r[22:19] = 4'(depth);
    r[30:23] = 8'(conf);
    return r;
  endfunction

  function automatic logic [64:0] start_word(int field, int k);
    logic [64:0] w;
    w = '0;
    w[64] = 1'b1;
    w[63:60] = OP_FIELD_START;
    w[11:8] = 4'(field);
    w[5:0] = 6'(k);
    return w;
  endfunction

  function automatic logic [64:0] block_word(logic [31:0] fg, logic [31:0] bg);
    return {1'b0, bg, fg};
  endfunction

  task automatic push_word(int s, logic [64:0] w);
    if (s == 0) begin
      words_prev.push_back(w);
    end else begin
      words_next.push_back(w);
    end
  endtask

  task automatic push_fillers(int s, int count);
    for (int i = 0; i < count; i++) begin
      push_word(s, block_word(record(0, 0, 0, 0), record(0, 0, 0, 0)));
    end
  endtask

  task automatic do_reset();
    rst = 1'b1;
    words_prev.delete();
    words_next.delete();
    take_cycle_prev.delete();
    take_cycle_next.delete();
    log_q.delete();
    credit_q.delete();
    hold_src[0] = 1'b0;
    hold_src[1] = 1'b0;
    final_seen[0] = 8'hff;
    final_seen[1] = 8'hff;
    for (int p = 0; p < REQ_PORTS; p++) begin
      for (int s = 0; s < STRIPES; s++) begin
        outstanding[p][s] = 0;
      end
    end
    repeat (4) @(posedge clk);
    taken[0] = 0;
    taken[1] = 0;
    @(negedge clk);
    rst = 1'b0;
    release_cycle = cycle;
  endtask

  // wait until neither stream nor request port has moved for 60 cycles
  task automatic drain();
    int quiet;
    int spent;
    quiet = 0;
    spent = 0;
    while (quiet < 60 && spent < 200000) begin
      @(posedge clk);
      quiet = (req_valid != '0 || (src_valid & src_ready) != '0) ? 0 : quiet + 1;
      spent++;
    end
    if (spent >= 200000) begin
      $error("traffic did not settle");
      errors++;
    end
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // requests of one stream and layer that carry a tag in conf
  function automatic int find_tag(int src, int layer, int tag, output req_t found);
    int hits;
    hits = 0;
    foreach (log_q[i]) begin
      if (!log_q[i].mark && log_q[i].rec[31] == src[0] && (log_q[i].port % 2) == layer && log_q[i].rec[30:23] == 8'(tag)) begin
        found = log_q[i];
        hits++;
      end
    end
    return hits;
  endfunction

  function automatic int count_requests(int src);
    int n;
    n = 0;
    foreach (log_q[i]) begin
      if (!log_q[i].mark && log_q[i].rec[31] == src[0]) begin
        n++;
      end
    end
    return n;
  endfunction

  // projection of tagged blocks
  localparam int TAGS = 5;
  localparam int TAG_BLOCK [TAGS] = '{3, 236, 241, 479, 362};
  localparam int VEC_X [5] = '{511, -512, 100, -37, 300};
  localparam int VEC_Y [5] = '{255, -256, -50, 129, 0};
  localparam int TAG_FG [TAGS] = '{0, 0, 1, 0, 2};
  localparam int TAG_BG [TAGS] = '{1, 2, 3, 4, 3};

  // targets worked from the projection formula: stripe, column in stripe, row, or -1 for a drop
  // order: k = 0, 32, 63; src 0, 1; tags A to E; fg, bg
  localparam int EXPECT [3][2][TAGS][2][3] = '{
    '{ '{ '{'{3, 0, 0}, '{3, 0, 0}}, '{'{0, 59, 0}, '{0, 59, 0}}, '{'{1, 0, 1}, '{1, 0, 1}},
          '{'{3, 59, 1}, '{3, 59, 1}}, '{'{2, 30, 1}, '{2, 30, 1}} },
       '{ '{'{-1, 0, 0}, '{3, 8, 4}}, '{'{-1, 0, 0}, '{0, 57, 1}}, '{'{1, 8, 5}, '{-1, 0, 0}},
          '{'{-1, 0, 0}, '{3, 54, 1}}, '{'{2, 28, 2}, '{-1, 0, 0}} } },
    '{ '{ '{'{3, 4, 2}, '{-1, 0, 0}}, '{'{1, 3, 2}, '{1, 0, 0}}, '{'{-1, 0, 0}, '{1, 0, 2}},
          '{'{-1, 0, 0}, '{-1, 0, 0}}, '{'{2, 31, 1}, '{2, 30, 2}} },
       '{ '{'{-1, 0, 0}, '{3, 4, 2}}, '{'{-1, 0, 0}, '{0, 58, 0}}, '{'{1, 4, 3}, '{1, 0, 0}},
          '{'{-1, 0, 0}, '{3, 57, 1}}, '{'{2, 29, 1}, '{2, 30, 0}} } },
    '{ '{ '{'{3, 8, 4}, '{-1, 0, 0}}, '{'{1, 7, 4}, '{-1, 0, 0}}, '{'{-1, 0, 0}, '{0, 59, 3}},
          '{'{-1, 0, 0}, '{-1, 0, 0}}, '{'{2, 32, 0}, '{2, 29, 3}} },
       '{ '{'{3, 0, 0}, '{3, 0, 0}}, '{'{0, 59, 0}, '{0, 59, 0}}, '{'{1, 0, 1}, '{1, 0, 1}},
          '{'{3, 59, 1}, '{3, 59, 1}}, '{'{2, 30, 1}, '{2, 30, 1}} } }
  };

  task automatic test_projection(int phase_index, int k);
    int kept [2];
    do_reset();
    for (int s = 0; s < 2; s++) begin
      push_word(s, start_word(3, k));
      for (int n = 0; n < 480; n++) begin
        int tag;
        tag = -1;
        for (int t = 0; t < TAGS; t++) begin
          if (TAG_BLOCK[t] == n) begin
            tag = t;
          end
        end
        if (tag < 0) begin
          push_fillers(s, 1);
        end else begin
          push_word(s, block_word(record(VEC_X[TAG_FG[tag]], VEC_Y[TAG_FG[tag]], 2, tag + 1),
                                  record(VEC_X[TAG_BG[tag]], VEC_Y[TAG_BG[tag]], 5, tag + 1)));
        end
      end
    end
    drain();

    for (int s = 0; s < 2; s++) begin
      kept[s] = 0;
      for (int t = 0; t < TAGS; t++) begin
        for (int layer = 0; layer < 2; layer++) begin
          req_t r;
          int hits;
          int want_stripe;
          hits = find_tag(s, layer, t + 1, r);
          want_stripe = EXPECT[phase_index][s][t][layer][0];
          if (want_stripe < 0) begin
            check(hits == 0, $sformatf("k=%0d src %0d tag %0d layer %0d: expected a drop, got %0d requests", k, s, t, layer, hits));
          end else begin
            kept[s]++;
            check(hits == 1, $sformatf("k=%0d src %0d tag %0d layer %0d: %0d requests", k, s, t, layer, hits));
            check(r.stripe == want_stripe && r.col == EXPECT[phase_index][s][t][layer][1] && r.row == EXPECT[phase_index][s][t][layer][2],
                  $sformatf("k=%0d src %0d tag %0d layer %0d: stripe %0d col %0d row %0d, expected %0d %0d %0d", k, s, t, layer,
                            r.stripe, r.col, r.row, want_stripe, EXPECT[phase_index][s][t][layer][1], EXPECT[phase_index][s][t][layer][2]));
            check(r.rec[22:19] == ((layer == 0) ? 4'd2 : 4'd5), "record depth not carried");
          end
        end
      end
      check(count_requests(s) == 2 * (480 - TAGS) + kept[s],
            $sformatf("k=%0d src %0d: %0d requests, expected %0d", k, s, count_requests(s), 2 * (480 - TAGS) + kept[s]));
    end
    foreach (log_q[i]) begin
      check(!log_q[i].mark, "no marker is due in the first two rows");
    end
  endtask

  // resynchronization after reset with unequal field numbers
  task automatic test_resync();
    longint prev_start;
    longint next_start;
    longint prev_match;
    req_t r;

    do_reset();
    hold_src[1] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      push_word(0, block_word(record(0, 0, 0, 90), record(0, 0, 0, 90)));
    end
    push_word(0, start_word(5, 10));
    for (int i = 0; i < 6; i++) begin
      push_word(0, block_word(record(0, 0, 0, 91), record(0, 0, 0, 91)));
    end
    push_word(0, start_word(7, 20));
    push_word(0, block_word(record(4, 0, 0, 92), record(0, 0, 0, 92)));
    push_fillers(0, 20);

    push_word(1, block_word(record(0, 0, 0, 93), record(0, 0, 0, 93)));
    push_word(1, start_word(7, 20));
    push_word(1, block_word(record(4, 0, 0, 94), record(0, 0, 0, 94)));
    push_fillers(1, 20);

    // the next stream waits 80 cycles; the previous one must stall on its older field start
    repeat (80) @(posedge clk);
    hold_src[1] = 1'b0;
    drain();

    check(take_cycle_prev.size() > 0 && take_cycle_prev[0] > release_cycle + 16, "a word was taken within 16 cycles of reset");
    check(take_cycle_next.size() > 0 && take_cycle_next[0] > release_cycle + 16, "a word was taken within 16 cycles of reset");
    prev_start = take_cycle_prev[3];
    next_start = take_cycle_next[1];
    prev_match = take_cycle_prev[10];
    check(take_cycle_prev[4] > next_start, "previous stream took a word before the next stream had its field start");
    check(take_cycle_next.size() < 3 || take_cycle_next[2] > prev_match, "next stream ran before the previous stream matched its field");
    check(find_tag(0, 0, 90, r) == 0 && find_tag(0, 0, 91, r) == 0 && find_tag(1, 0, 93, r) == 0, "a discarded word was projected");
    check(find_tag(0, 0, 92, r) == 1 && r.stripe == 0 && r.col == 0 && r.row == 0, "first block of the previous stream not at block 0");
    check(find_tag(1, 0, 94, r) == 1 && r.stripe == 0 && r.col == 0 && r.row == 0, "first block of the next stream not at block 0");
    check(count_requests(0) == 42 && count_requests(1) == 42, "request count after resynchronization");
    check(prev_start > 0, "previous field start taken");
  endtask

  // Each stream takes the field starts of its list, with three blocks after each
  // but the last, and then one live block and fillers. The last numbers match,
  // so everything before the last start is discarded.
  int start_index [2][$];

  task automatic resync_case(int fields_prev [$], int fields_next [$], int hold_next);
    int fields [2][$];
    req_t r;
    longint both_started;

    do_reset();
    hold_src[1] = 1'b1;
    fields[0] = fields_prev;
    fields[1] = fields_next;
    for (int s = 0; s < 2; s++) begin
      start_index[s].delete();
      push_word(s, block_word(record(0, 0, 0, 90), record(0, 0, 0, 90)));
      foreach (fields[s][j]) begin
        start_index[s].push_back(word_count(s));
        push_word(s, start_word(fields[s][j], 8 + j));
        if (j < fields[s].size() - 1) begin
          for (int i = 0; i < 3; i++) begin
            push_word(s, block_word(record(0, 0, 0, 91), record(0, 0, 0, 91)));
          end
        end
      end
      push_word(s, block_word(record(0, 0, 0, 92), record(0, 0, 0, 92)));
      push_fillers(s, 20);
    end

    repeat (hold_next) @(posedge clk);
    hold_src[1] = 1'b0;
    drain();

    check(take_cycle_prev.size() == words_prev.size() && take_cycle_next.size() == words_next.size(),
          $sformatf("words taken: %0d of %0d and %0d of %0d", take_cycle_prev.size(), words_prev.size(),
                    take_cycle_next.size(), words_next.size()));
    if (take_cycle_prev.size() != words_prev.size() || take_cycle_next.size() != words_next.size()) begin
      return;
    end
    both_started = take_cycle_prev[start_index[0][$]];
    if (take_cycle_next[start_index[1][$]] > both_started) begin
      both_started = take_cycle_next[start_index[1][$]];
    end
    check(take_cycle_prev[0] > release_cycle + 16 && take_cycle_next[0] > release_cycle + 16, "a word was taken within 16 cycles of reset");
    check(take_cycle_prev[start_index[0][$] + 1] > both_started, "previous stream ran before both streams had their last field start");
    check(take_cycle_next[start_index[1][$] + 1] > both_started, "next stream ran before both streams had their last field start");
    check(find_tag(0, 0, 90, r) == 0 && find_tag(1, 0, 90, r) == 0, "a word before the first field start was projected");
    check(find_tag(0, 0, 91, r) == 0 && find_tag(1, 0, 91, r) == 0, "a block of a discarded field was projected");
    for (int s = 0; s < 2; s++) begin
      check(find_tag(s, 0, 92, r) == 1 && r.stripe == 0 && r.col == 0 && r.row == 0, $sformatf("src %0d: first live block not at block 0", s));
      check(count_requests(s) == 42, $sformatf("src %0d: %0d requests after resynchronization, expected 42", s, count_requests(s)));
    end
  endtask

  // the older stream overshoots the newer number and the comparison repeats
  task automatic test_resync_overshoot();
    resync_case('{5, 6}, '{3, 6}, 40);
    if (take_cycle_prev.size() > start_index[0][0] + 1 && take_cycle_next.size() > start_index[1][1]) begin
      check(take_cycle_prev[start_index[0][0] + 1] > take_cycle_next[start_index[1][1]], "previous stream left field 5 before the next stream took field 6");
    end
  endtask

  // at a difference of 8 the previous stream is the older, whichever number is higher
  task automatic test_resync_half_range();
    resync_case('{2, 10}, '{10}, 40);
    resync_case('{10, 2}, '{2}, 40);
    resync_case('{2, 10}, '{10}, 0);
    resync_case('{13, 5}, '{5}, 0);
  endtask

  // early field start closes the open field
  task automatic test_early_start();
    int markers [2];
    req_t r;
    do_reset();
    for (int s = 0; s < 2; s++) begin
      push_word(s, start_word(0, 32));
      push_fillers(s, 300);
      push_word(s, start_word(1, 16));
      push_word(s, block_word(record(0, 0, 0, 77), record(0, 0, 0, 77)));
      push_fillers(s, 10);
    end

    // row 135 is 140 rows ahead of a band that still holds row 255, so it waits
    drain();
    check(find_tag(0, 0, 77, r) == 0 && find_tag(1, 0, 77, r) == 0, "row 135 started while the band still holds row 255");
    rel_follow = 1'b1;
    drain();
    rel_follow = 1'b0;

    for (int s = 0; s < 2; s++) begin
      int seen_mark [REQ_PORTS];
      markers[s] = 0;
      foreach (seen_mark[p]) begin
        seen_mark[p] = 0;
      end
      foreach (log_q[i]) begin
        if (log_q[i].rec[31] == s[0]) begin
          if (log_q[i].mark) begin
            markers[s]++;
            seen_mark[log_q[i].port] = 1;
            check(log_q[i].row == 134 && log_q[i].rec[30:0] == '0 && log_q[i].stripe == 0 && log_q[i].col == 0, "field close marker contents");
          end else if (seen_mark[log_q[i].port] != 0) begin
            check(log_q[i].row >= 135, "request of the closed field behind its marker");
          end else begin
            check(log_q[i].row <= 1, "request of the open field beyond its rows");
          end
        end
      end
      check(markers[s] == 2, $sformatf("src %0d: %0d field close markers, expected one on each layer port", s, markers[s]));
      check(find_tag(s, 0, 77, r) == 1 && r.row == 135 && r.stripe == 0 && r.col == 0, "first block of the new field not at row 135");
      check(count_requests(s) == 2 * 311, "request count around an early field start");
    end
  endtask

  // final rows of one stream as sent, unwrapped from -1 after reset
  function automatic void unwrap_finals(int src, ref longint finals [$]);
    longint last;
    int step;
    finals.delete();
    last = -1;
    foreach (log_q[i]) begin
      if (log_q[i].mark && log_q[i].rec[31] == src[0] && (log_q[i].port % 2) == 0) begin
        step = (log_q[i].row - int'(last)) & 255;
        last += longint'(step);
        finals.push_back(last);
      end
    end
  endfunction

  // no word is taken for a while, and ready stays low throughout
  task automatic expect_blocked(int cycles, string what);
    int taken_before [2];
    bit ready_seen [2];
    taken_before[0] = take_cycle_prev.size();
    taken_before[1] = take_cycle_next.size();
    ready_seen[0] = 1'b0;
    ready_seen[1] = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      ready_seen[0] |= src_ready[0];
      ready_seen[1] |= src_ready[1];
    end
    for (int s = 0; s < 2; s++) begin
      check(!ready_seen[s], $sformatf("src %0d: ready rose %s", s, what));
    end
    check(take_cycle_prev.size() == taken_before[0] && take_cycle_next.size() == taken_before[1], $sformatf("a word was taken %s", what));
  endtask

  // An early close followed at once by an empty field. The empty field may
  // open only once row 135 fits the band, and the field after it only once
  // row 270 (14) does, so F stays within reach of the readout.
  localparam int FIELD_ONE_START = 301;

  task automatic test_empty_field();
    longint finals [$];
    req_t r;

    do_reset();
    rel_fixed = 8'hff;
    for (int s = 0; s < 2; s++) begin
      push_word(s, start_word(0, 32));
      push_fillers(s, 300);
      push_word(s, start_word(1, 16));
      push_word(s, start_word(2, 24));
      push_word(s, block_word(record(0, 0, 0, 78), record(0, 0, 0, 78)));
      push_fillers(s, 10);
    end

    // band at row 255: field 0 closes, field 1 stays shut
    drain();
    expect_blocked(200, "while row 135 is 140 rows ahead of the band");
    for (int s = 0; s < 2; s++) begin
      unwrap_finals(s, finals);
      check(finals.size() == 1 && finals[0] == 134, $sformatf("src %0d: %0d markers with the band at row 255, expected F = 134 alone", s, finals.size()));
      foreach (finals[i]) begin
        check(finals[i] - (-1) <= 135, $sformatf("src %0d: F ran %0d rows past the band at row 255", s, finals[i] + 1));
      end
    end
    check(take_cycle_prev.size() <= FIELD_ONE_START + 4 && take_cycle_next.size() <= FIELD_ONE_START + 4,
          $sformatf("%0d and %0d words taken from the field start on, expected at most four",
                    take_cycle_prev.size() - FIELD_ONE_START, take_cycle_next.size() - FIELD_ONE_START));

    // one row short of the band
    rel_fixed = 8'd123;
    expect_blocked(100, "with row 135 sixteen rows ahead of the band");
    for (int s = 0; s < 2; s++) begin
      unwrap_finals(s, finals);
      check(finals.size() == 1, $sformatf("src %0d: field 1 opened with row 135 sixteen rows ahead of the band", s));
    end

    // row 135 fits: field 1 opens and closes empty, field 2 waits for row 270
    rel_fixed = 8'd124;
    drain();
    expect_blocked(100, "while row 270 is 150 rows ahead of the band");
    for (int s = 0; s < 2; s++) begin
      unwrap_finals(s, finals);
      check(finals.size() == 2 && finals[$] == 269, $sformatf("src %0d: %0d markers once row 135 fits, expected F = 134 then 269", s, finals.size()));
      check(find_tag(s, 0, 78, r) == 0, $sformatf("src %0d: field 2 opened before row 270 fits the band", s));
    end

    rel_fixed = 8'd2;
    expect_blocked(100, "with row 270 sixteen rows ahead of the band");
    rel_fixed = 8'd3;
    drain();
    for (int s = 0; s < 2; s++) begin
      check(find_tag(s, 0, 78, r) == 1 && r.row == 14 && r.stripe == 0 && r.col == 0, $sformatf("src %0d: first block of field 2 not at row 14", s));
      check(count_requests(s) == 2 * 311, $sformatf("src %0d: %0d requests, expected %0d", s, count_requests(s), 2 * 311));
    end
    check(take_cycle_prev.size() == word_count(0) && take_cycle_next.size() == word_count(1), "every word taken after the band moved on");
    rel_fixed = 8'hff;
  endtask

  // a whole field, blocks past the end, and the final row markers
  task automatic test_full_field();
    int finals [2][$];
    req_t r;
    do_reset();
    rel_follow = 1'b1;
    for (int s = 0; s < 2; s++) begin
      push_word(s, start_word(2, 40));
      push_fillers(s, FIELD_BLOCKS);
      for (int i = 0; i < 5; i++) begin
        push_word(s, block_word(record(0, 0, 0, 66), record(0, 0, 0, 66)));
      end
      push_word(s, start_word(3, 40));
      push_word(s, block_word(record(0, 0, 0, 67), record(0, 0, 0, 67)));
    end
    drain();
    rel_follow = 1'b0;
    foreach (log_q[i]) begin
      if (log_q[i].mark && (log_q[i].port % 2) == 0) begin
        finals[log_q[i].rec[31]].push_back(log_q[i].row);
      end
    end
    for (int s = 0; s < 2; s++) begin
      bit ordered;
      ordered = (finals[s].size() == 131);
      for (int i = 0; i < 130 && ordered; i++) begin
        ordered = (finals[s][i] == i);
      end
      check(ordered && finals[s][130] == 134, $sformatf("src %0d: final row markers 0 to 129 then 134 expected, got %0d markers", s, finals[s].size()));
      check(find_tag(s, 0, 66, r) == 0, "a block past the 32,400th was projected");
      check(find_tag(s, 0, 67, r) == 1 && r.row == 135, "next field does not start at row 135");
      check(count_requests(s) == 2 * (FIELD_BLOCKS + 1), "request count of a whole field");
    end
  endtask

  // rows wait for the band
  task automatic test_rel_row_stall();
    req_t r;
    longint stall_from;
    do_reset();
    rel_fixed = 8'hff;
    for (int s = 0; s < 2; s++) begin
      push_word(s, start_word(4, 32));
      push_fillers(s, 11 * 240);
      push_word(s, block_word(record(0, 0, 0, 55), record(0, 0, 0, 55)));
      push_fillers(s, 30);
    end
    drain();
    stall_from = cycle;
    repeat (100) @(posedge clk);
    check(find_tag(0, 0, 55, r) == 0 && find_tag(1, 0, 55, r) == 0, "row 11 started while the band still holds row 255");
    foreach (log_q[i]) begin
      check(log_q[i].mark || log_q[i].row <= 10, "request beyond row 10 while the band is full");
    end
    for (int s = 0; s < 2; s++) begin
      check(final_seen[s] == 8'd6, $sformatf("src %0d: final row %0d after row 10, expected 6", s, final_seen[s]));
    end
    rel_fixed = 8'd0;
    drain();
    check(find_tag(0, 0, 55, r) == 1 && r.row == 11 && r.cycle > stall_from, "row 11 of the previous stream after release");
    check(find_tag(1, 0, 55, r) == 1 && r.row == 11 && r.cycle > stall_from, "row 11 of the next stream after release");
    rel_fixed = 8'hff;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    credit_delay = 3;
    rel_follow = 1'b0;
    rel_fixed = 8'hff;
    src_valid = '0;
    src_cfg = '0;
    src_data = '0;
    req_credit = '0;

    test_projection(0, 0);
    test_projection(1, 32);
    test_projection(2, 63);
    credit_delay = 11;
    test_projection(1, 32);
    credit_delay = 3;
    test_resync();
    test_resync_overshoot();
    test_resync_half_range();
    test_early_start();
    test_empty_field();
    test_rel_row_stall();
    test_full_field();

    if (errors == 0) begin
      $display("PASS proj_unit (PROJ_LANES=%0d)", PROJ_LANES);
    end else begin
      $display("FAIL proj_unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
