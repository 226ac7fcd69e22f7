--- a/tb/vrt_tb.sv
+++ b/tb/vrt_tb.sv
@@ -78,6 +78,7 @@
 
   // run state
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   int errors = 0;
   int cycle = 0;
@@ -224,6 +225,7 @@
                          record_text(expected[32 * part +: 32])));
         end
       end
+      count_note(field, row, col);
     end
     beats_total++;
     out_beat++;
@@ -248,6 +250,7 @@
       fail($sformatf("%s stream took a word while waiting for the other stream's field start", stream_name(stream)));
     end
     model.take(stream, src_cfg[stream], src_data[stream]);
+    count_take(stream);
     words_taken[stream]++;
     last_progress = cycle;
     if (model.running() && stream_row(PREV) - stream_row(NEXT) > max_skew_rows) begin
@@ -319,6 +322,7 @@
       first_ready_pending = '{1'b1, 1'b1};
       seek_ready = '{1'b0, 1'b0};
       model.reset();
+      count_reset();
       first_block_cycle[PREV].delete();
       first_block_cycle[NEXT].delete();
       out_field = 0;
@@ -493,6 +497,10 @@
     if (rr_checked == 0) begin
       fail("no read-return word was checked");
     end
+    count_report();
+    if (then_name != "") begin
+      return;
+    end
     finished = 1'b1;
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -854,6 +862,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     model = new();
     for (int s = 0; s < 2; s++) begin
@@ -878,10 +887,17 @@
       "edges": run_edges();
       "pan": run_pan();
       "band": run_band();
+      "counts": run_counts(1'b1);
       default: run_floor_test();
     endcase
+
+    // a run may go on with a second test after a core reset
+    if (then_name != "") begin
+      run_then();
+    end
   end
 
 `include "vrt_floor_tests.svh"
+`include "vrt_count_tests.svh"
 
 endmodule
--- a/tb/vrt_floor_tests.svh
+++ b/tb/vrt_floor_tests.svh
@@ -38,8 +38,10 @@
     return cfg && data[OPCODE_LSB +: 4] == FLOOR_OPCODE;
   endfunction
 
+  // A fill carries its number of valid neighbours in conf. These tests store no
+  // record of depth 15, so a stored record never looks like a fill.
   function automatic bit is_fill(logic [31:0] record);
-    return record[DEPTH_LSB +: DEPTH_W] == 4'd15 && record[CONF_LSB +: CONF_W] == 8'd0 && !record[SRC_BIT];
+    return record[DEPTH_LSB +: DEPTH_W] == 4'd15 && record[CONF_LSB +: CONF_W] <= 8'd8 && !record[SRC_BIT];
   endfunction
 
   function void clear_floor_checks();
--- a/tb/vrt_count_tests.svh
+++ b/tb/vrt_count_tests.svh
@@ -0,0 +1,384 @@
+  // fill support checks, beside the model's own comparison
+  localparam int HOLE_PERCENT[9] = '{3, 10, 20, 35, 50, 65, 80, 90, 97};
+  localparam int COUNT_PHASE = 32;
+
+  // fed every word taken but the floor words
+  vrt_model model_open;
+
+  // fills seen, by valid neighbours
+  int fill_bins[2][9];
+  int corner_bins[2][4];
+  int first_row_bins[6];
+  int last_row_bins[6];
+  int side_bins[6];
+  int stripe_edge_bins[9];
+  int across_bins[4];
+  int across_zero = 0;
+  int floor_emptied = 0;
+  int floor_fell = 0;
+  int fills_checked = 0;
+
+  function automatic bit count_floor_word(bit cfg, logic [63:0] data);
+    return cfg && data[OPCODE_LSB +: 4] == FLOOR_OPCODE;
+  endfunction
+
+  function void count_take(int stream);
+    if (model_open != null && !count_floor_word(src_cfg[stream], src_data[stream])) begin
+      model_open.take(stream, src_cfg[stream], src_data[stream]);
+    end
+  endfunction
+
+  function void count_reset();
+    if (model_open != null) begin
+      model_open.reset();
+    end
+  endfunction
+
+  function void count_clear();
+    for (int n = 0; n < 9; n++) begin
+      fill_bins[0][n] = 0;
+      fill_bins[1][n] = 0;
+      stripe_edge_bins[n] = 0;
+    end
+    for (int n = 0; n < 6; n++) begin
+      first_row_bins[n] = 0;
+      last_row_bins[n] = 0;
+      side_bins[n] = 0;
+    end
+    for (int n = 0; n < 4; n++) begin
+      corner_bins[0][n] = 0;
+      corner_bins[1][n] = 0;
+      across_bins[n] = 0;
+    end
+    across_zero = 0;
+    floor_emptied = 0;
+    floor_fell = 0;
+    fills_checked = 0;
+  endfunction
+
+  function automatic bit inside_field(int row, int col);
+    return row >= 0 && row < FIELD_ROWS && col >= 0 && col < FIELD_COLS;
+  endfunction
+
+  // blocks of the 3x3 window, the block itself aside, that lie in the field and have their hit flag
+  function automatic int valid_neighbours(vrt_field field, int layer, int row, int col);
+    int count;
+    count = 0;
+    for (int dr = -1; dr <= 1; dr++) begin
+      for (int dc = -1; dc <= 1; dc++) begin
+        if ((dr != 0 || dc != 0) && inside_field(row + dr, col + dc) && field.hit[layer][row + dr][col + dc]) begin
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  // valid neighbours in the next stripe, which come through the edge exchange, all
+  // of them or those with a zero vector
+  function automatic int across_neighbours(vrt_field field, int layer, int row, int col, bit zero_only);
+    int side;
+    int count;
+    logic [31:0] entry;
+    side = (col % STRIPE_COLS == 0) ? col - 1 : col + 1;
+    count = 0;
+    for (int dr = -1; dr <= 1; dr++) begin
+      if (inside_field(row + dr, side) && field.hit[layer][row + dr][side]) begin
+        entry = field.entry[layer][row + dr][side];
+        if (!zero_only || (record_vx(entry) == 0 && record_vy(entry) == 0)) begin
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  // every fill of a beat: its conf against its own count, and the coverage counts
+  function void count_note(vrt_field field, int row, int col);
+    vrt_field open;
+    logic [31:0] record;
+    int layer;
+    int column;
+    int count;
+    bit corner;
+    open = (model_open != null) ? model_open.field(out_field) : null;
+    for (int part = 0; part < 4; part++) begin
+      layer = part % 2;
+      column = col + part / 2;
+      if (!field.hit[layer][row][column]) begin
+        record = out_data[32 * part +: 32];
+        count = valid_neighbours(field, layer, row, column);
+        fills_checked++;
+        if (record[CONF_LSB +: CONF_W] !== CONF_W'(count) || record[DEPTH_LSB +: DEPTH_W] !== 4'd15 ||
+            record[SRC_BIT] !== 1'b0) begin
+          fail($sformatf("field %0d row %0d column %0d layer %0d: fill with %0d valid neighbours output as %s",
+                         out_field, row, column, layer, count, record_text(record)));
+        end
+        fill_bins[layer][count]++;
+        corner = (row == 0 || row == FIELD_ROWS - 1) && (column == 0 || column == FIELD_COLS - 1);
+        if (corner) begin
+          corner_bins[layer][count]++;
+        end else if (row == 0) begin
+          first_row_bins[count]++;
+        end else if (row == FIELD_ROWS - 1) begin
+          last_row_bins[count]++;
+        end else if (column == 0 || column == FIELD_COLS - 1) begin
+          side_bins[count]++;
+        end else if (column % STRIPE_COLS == 0 || column % STRIPE_COLS == STRIPE_COLS - 1) begin
+          stripe_edge_bins[count]++;
+          across_bins[across_neighbours(field, layer, row, column, 1'b0)]++;
+          if (across_neighbours(field, layer, row, column, 1'b1) > 0) begin
+            across_zero++;
+          end
+        end
+        if (open != null) begin
+          if (open.hit[layer][row][column]) begin
+            floor_emptied++;
+          end else if (valid_neighbours(open, layer, row, column) > count) begin
+            floor_fell++;
+          end
+        end
+      end
+    end
+    if (open != null && out_beat == BEATS_PER_FIELD - 1) begin
+      model_open.retire(out_field);
+    end
+  endfunction
+
+  function automatic string bin_text(int values[], int size);
+    string text;
+    text = "";
+    for (int n = 0; n < size; n++) text = {text, (n == 0) ? "" : " ", $sformatf("%0d", values[n])};
+    return text;
+  endfunction
+
+  function void count_report();
+    int values[];
+    values = new[9];
+    for (int layer = 0; layer < 2; layer++) begin
+      for (int n = 0; n < 9; n++) values[n] = fill_bins[layer][n];
+      $display("fills of layer %0d by valid neighbours 0 to 8: %s", layer, bin_text(values, 9));
+    end
+  endfunction
+
+  // every bin of the count run must have been reached
+  function void check_bin(string name, int count, int limit);
+    if (count < limit) begin
+      fail($sformatf("coverage: %s seen %0d times, at least %0d expected", name, count, limit));
+    end
+  endfunction
+
+  function void count_bins_check();
+    int values[];
+    values = new[9];
+    for (int layer = 0; layer < 2; layer++) begin
+      for (int n = 0; n < 9; n++) check_bin($sformatf("layer %0d fill with %0d valid neighbours", layer, n),
+                                           fill_bins[layer][n], 1);
+      for (int n = 0; n < 4; n++) check_bin($sformatf("layer %0d corner fill with %0d valid neighbours", layer, n),
+                                           corner_bins[layer][n], 1);
+    end
+    for (int n = 0; n < 6; n++) begin
+      check_bin($sformatf("first-row fill with %0d valid neighbours", n), first_row_bins[n], 1);
+      check_bin($sformatf("last-row fill with %0d valid neighbours", n), last_row_bins[n], 1);
+      check_bin($sformatf("column 0 or 239 fill with %0d valid neighbours", n), side_bins[n], 1);
+    end
+    for (int n = 0; n < 9; n++) begin
+      check_bin($sformatf("stripe edge fill with %0d valid neighbours", n), stripe_edge_bins[n], 1);
+    end
+    for (int n = 0; n < 4; n++) begin
+      check_bin($sformatf("stripe edge fill with %0d valid neighbours across the edge", n), across_bins[n], 1);
+    end
+    check_bin("stripe edge fill with a valid zero vector across the edge", across_zero, 1);
+    check_bin("block emptied by its floors", floor_emptied, 1);
+    check_bin("fill with fewer valid neighbours than without floors", floor_fell, 1);
+    for (int n = 0; n < 6; n++) values[n] = first_row_bins[n];
+    $display("first row fills by valid neighbours: %s", bin_text(values, 6));
+    for (int n = 0; n < 6; n++) values[n] = last_row_bins[n];
+    $display("last row fills by valid neighbours: %s", bin_text(values, 6));
+    for (int n = 0; n < 6; n++) values[n] = side_bins[n];
+    $display("column 0 and 239 fills by valid neighbours: %s", bin_text(values, 6));
+    for (int n = 0; n < 9; n++) values[n] = stripe_edge_bins[n];
+    $display("stripe edge fills by valid neighbours: %s", bin_text(values, 9));
+    for (int n = 0; n < 4; n++) values[n] = across_bins[n];
+    $display("stripe edge fills by valid neighbours across the edge: %s", bin_text(values, 4));
+    $display("corner fills by valid neighbours: layer 0 %0d %0d %0d %0d, layer 1 %0d %0d %0d %0d", corner_bins[0][0],
+             corner_bins[0][1], corner_bins[0][2], corner_bins[0][3], corner_bins[1][0], corner_bins[1][1],
+             corner_bins[1][2], corner_bins[1][3]);
+    $display("%0d fills checked, %0d at stripe edges with a valid zero vector across the edge", fills_checked,
+             across_zero);
+    $display("%0d blocks emptied by floors, %0d fills with fewer valid neighbours than without floors", floor_emptied,
+             floor_fell);
+  endfunction
+
+  // stimulus
+
+  // The blocks left empty in a count field, the same on both streams. Each corner's
+  // 2x2 window gives the corner (corner + layer + field number) mod 4 valid
+  // neighbours, and elsewhere the share of empty blocks changes every few rows
+  // and columns, so that every count turns up on every kind of position.
+  function automatic bit count_hole(int seed, int number, int layer, int row, int col);
+    int corner;
+    int count;
+    int level;
+    bit edge_row;
+    bit edge_col;
+    if ((row <= 1 || row >= FIELD_ROWS - 2) && (col <= 1 || col >= FIELD_COLS - 2)) begin
+      corner = 2 * int'(row >= FIELD_ROWS - 2) + int'(col >= FIELD_COLS - 2);
+      count = (corner + layer + number) % 4;
+      edge_row = (row == 0 || row == FIELD_ROWS - 1);
+      edge_col = (col == 0 || col == FIELD_COLS - 1);
+      if (edge_row && edge_col) return 1'b1;
+      if (edge_row || edge_col) return count < 2;
+      return count % 2 == 0;
+    end
+    level = (row / 5 + col / 7 + 4 * layer) % 9;
+    return hash(seed, 40 + layer, row, col) % 100 < 32'(HOLE_PERCENT[level]);
+  endfunction
+
+  // Where the record of an empty block goes: out of the field, or to a block within
+  // reach that keeps its own record, so that it leaves no other block filled.
+  function automatic bit count_escape(field_plan plan, int layer, int row, int col, logic [31:0] random, output int dx,
+                                      output int dy);
+    int flip;
+    int target_row;
+    int target_col;
+    flip = random[0] ? -1 : 1;
+    for (int reach = 1; reach <= 4; reach++) begin
+      for (int i = -2; i <= 2; i++) begin
+        for (int j = -reach; j <= reach; j++) begin
+          if ((i == reach || i == -reach || j == reach || j == -reach) && (i != 0 || j != 0)) begin
+            target_row = row + i * flip;
+            target_col = col + j * flip;
+            if (!inside_field(target_row, target_col) ||
+                !count_hole(plan.seed, plan.number, layer, target_row, target_col)) begin
+              dx = j * flip;
+              dy = i * flip;
+              return 1'b1;
+            end
+          end
+        end
+      end
+    end
+    dx = 0;
+    dy = 0;
+    return 1'b0;
+  endfunction
+
+  // One block of a count field. A record of an empty block falls below its floor
+  // or moves away, and any other record stays in its block. One in sixteen of
+  // those has a zero vector, which a valid neighbour may have, so a fill must
+  // count hit flags, not vectors.
+  function automatic logic [63:0] count_block(field_plan plan, int floors[2], int index);
+    int row;
+    int col;
+    int dx;
+    int dy;
+    int conf;
+    logic [31:0] random;
+    logic [63:0] data;
+    row = block_row(index);
+    col = block_col(index);
+    for (int layer = 0; layer < 2; layer++) begin
+      random = hash(plan.seed, 50 + plan.stream, index, layer);
+      conf = floors[layer] + int'(random[15:8]) % (256 - floors[layer]);
+      dx = 0;
+      dy = 0;
+      if (count_hole(plan.seed, plan.number, layer, row, col)) begin
+        if (floors[layer] > 0 && random[1]) begin
+          conf = int'(random[23:16]) % floors[layer];
+        end else if (!count_escape(plan, layer, row, col, random, dx, dy) && floors[layer] > 0) begin
+          conf = int'(random[23:16]) % floors[layer];
+        end
+      end
+      if (dx == 0 && dy == 0 && random[31:28] == 4'd0) begin
+        data[32 * layer +: 32] = make_record(0, 0, int'(random[27:24]), conf, random[7]);
+      end else begin
+        data[32 * layer +: 32] = plan.shifted(dx, dy, int'(random[27:24]), conf, random);
+      end
+    end
+    return data;
+  endfunction
+
+  function void push_count_blocks(int stream, field_plan plan, int floors[2], int first, int last);
+    for (int index = first; index <= last; index++) begin
+      source[stream].push_word(1'b0, count_block(plan, floors, index));
+    end
+  endfunction
+
+  // A field with floors on both layers of both streams, its output throttled and
+  // held until the band is full, and a fabric reset in its middle. A floor word of
+  // 0 in mid-field, then a core reset in the middle of the next field while the
+  // sources go on, a short field after it, and a second fabric reset there.
+  task automatic run_counts(bit first);
+    int base;
+    int floors[2][2];
+    int open[2];
+    field_plan plans[2];
+    // after another test, a core reset and sources that start afresh
+    if (!first) begin
+      fork
+        core_reset_pulse(3 + script_random.below(4));
+        begin
+          wait_core_reset();
+          for (int s = 0; s < 2; s++) begin
+            source[s].flush();
+            source[s].drop_held = 1'b1;
+            source[s].gap_percent = 0;
+          end
+        end
+      join
+    end
+    count_clear();
+    model_open = new();
+    base = fields_total;
+    band_full_holds = 0;
+    floors = '{'{100, 60}, '{60, 100}};
+    open = '{0, 0};
+    for (int s = 0; s < 2; s++) begin
+      plans[s] = plan(PAT_STATIC, 1, COUNT_PHASE, s);
+      source[s].push_word(1'b1, floor_word(floors[s][0], floors[s][1]));
+      source[s].push_start(plans[s]);
+      push_count_blocks(s, plans[s], floors[s], 0, 60 * FIELD_COLS - 1);
+      source[s].push_word(1'b1, floor_word(0, 0));
+      push_count_blocks(s, plans[s], floors[s], 60 * FIELD_COLS, FIELD_BLOCKS - 1);
+      plans[s] = plan(PAT_STATIC, 2, COUNT_PHASE, s);
+      source[s].push_start(plans[s]);
+      push_count_blocks(s, plans[s], open, 0, 45 * FIELD_COLS - 1);
+      plans[s] = plan(PAT_STATIC, 3, COUNT_PHASE, s);
+      source[s].push_start(plans[s]);
+      push_count_blocks(s, plans[s], open, 0, 30 * FIELD_COLS - 1);
+      source[s].push_start(plan(PAT_STATIC, 4, COUNT_PHASE, s));
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    if (first) release_resets();
+    fork
+      hold_until_full(1, 4000);
+    join_none
+    wait_blocks(PREV, 0, 100 * FIELD_COLS + script_random.below(FIELD_COLS));
+    fabric_reset_pulse(3 + script_random.below(4));
+
+    // the core reset alone, while the sources go on with field 1
+    wait_blocks(PREV, 1, 30 * FIELD_COLS + script_random.below(FIELD_COLS));
+    core_reset_pulse(3 + script_random.below(6));
+    wait_blocks(PREV, 0, 10 * FIELD_COLS + script_random.below(FIELD_COLS));
+    fabric_reset_pulse(3 + script_random.below(4));
+    wait_fields(base + 2);
+    $display("counts: first ready %0d and %0d cycles after the core reset ended", first_ready_cycle[PREV],
+             first_ready_cycle[NEXT]);
+    count_bins_check();
+    if (band_full_holds == 0) begin
+      fail("out_ready was never held until the band was full");
+    end
+    finish_run(base + 2);
+  endtask
+
+  task automatic run_then();
+    test_name = then_name;
+    then_name = "";
+    $display("run %s seed %0d follows after a core reset", test_name, seed);
+    case (test_name)
+      "counts": run_counts(1'b0);
+      default: finish_fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
