--- a/tb/vrt_tb.sv
+++ b/tb/vrt_tb.sv
@@ -876,8 +876,10 @@
       "edges": run_edges();
       "pan": run_pan();
       "band": run_band();
-      default: finish_fail($sformatf("unknown test %s", test_name));
+      default: run_floor_test();
     endcase
   end
 
+`include "vrt_floor_tests.svh"
+
 endmodule
--- a/tb/vrt_floor_tests.svh
+++ b/tb/vrt_floor_tests.svh
@@ -0,0 +1,596 @@
+  // vector floor checks, beside the model's own comparison
+  localparam logic [31:0] EMPTY_FILL = 32'h0078_0000;
+
+  // revision A's reference, fed every word taken but the floor words
+  vrt_model model_a;
+  logic [3:0] floor_pin_history = 4'b0000;
+  bit floor_in_reset = 1'b1;
+  bit floor_was_in_reset = 1'b1;
+  int floor_field = 0;
+  int floor_beat = 0;
+  int floor_fields_expected = 0;
+  int floor_pending[2][2];
+
+  // keyed by field and layer, or by field, stream and layer, counted from the last core reset
+  int expected_floor[int];
+  bit same_as_a[int];
+  bit all_empty[int];
+  int fills[int];
+  int kept[int];
+  int differ_a[int];
+  int min_kept[int];
+
+  bit first_ready_seen[2];
+  bit first_ready_taken[2];
+  bit first_ready_cfg[2];
+  logic [63:0] first_ready_data[2];
+  int floor_words_taken[2] = '{0, 0};
+
+  function automatic int layer_key(int field, int layer);
+    return 2 * field + layer;
+  endfunction
+
+  function automatic int stream_key(int field, int stream, int layer);
+    return 4 * field + 2 * stream + layer;
+  endfunction
+
+  function automatic bit is_floor_word(bit cfg, logic [63:0] data);
+    return cfg && data[OPCODE_LSB +: 4] == FLOOR_OPCODE;
+  endfunction
+
+  function automatic bit is_fill(logic [31:0] record);
+    return record[DEPTH_LSB +: DEPTH_W] == 4'd15 && record[CONF_LSB +: CONF_W] == 8'd0 && !record[SRC_BIT];
+  endfunction
+
+  function void clear_floor_checks();
+    expected_floor.delete();
+    same_as_a.delete();
+    all_empty.delete();
+    fills.delete();
+    kept.delete();
+    differ_a.delete();
+    min_kept.delete();
+    floor_field = 0;
+    floor_beat = 0;
+    first_ready_seen = '{1'b0, 1'b0};
+    first_ready_taken = '{1'b0, 1'b0};
+  endfunction
+
+  function void floor_check_record(int row, int col, int layer, logic [31:0] record);
+    vrt_field reference;
+    logic [31:0] expected;
+    int key;
+    int floor_key;
+    int conf;
+    key = layer_key(floor_field, layer);
+    conf = int'(record[CONF_LSB +: CONF_W]);
+    floor_key = stream_key(floor_field, int'(record[SRC_BIT]), layer);
+    if (is_fill(record)) begin
+      fills[key] = fills.exists(key) ? fills[key] + 1 : 1;
+    end else begin
+      kept[key] = kept.exists(key) ? kept[key] + 1 : 1;
+      if (!min_kept.exists(floor_key) || conf < min_kept[floor_key]) min_kept[floor_key] = conf;
+      if (expected_floor.exists(floor_key) && conf < expected_floor[floor_key]) begin
+        fail($sformatf("field %0d row %0d column %0d layer %0d: record of conf %0d from the %s stream is below its floor %0d",
+                       floor_field, row, col, layer, conf, stream_name(int'(record[SRC_BIT])),
+                       expected_floor[floor_key]));
+      end
+    end
+    if (all_empty.exists(key) && record !== EMPTY_FILL) begin
+      fail($sformatf("field %0d row %0d column %0d layer %0d: got %h (%s), expected an empty fill", floor_field, row, col,
+                     layer, record, record_text(record)));
+    end
+    reference = model_a.field(floor_field);
+    if (reference != null) begin
+      expected = reference.output_record(layer, row, col);
+      if (record !== expected) begin
+        differ_a[key] = differ_a.exists(key) ? differ_a[key] + 1 : 1;
+        if (same_as_a.exists(key)) begin
+          fail($sformatf("field %0d row %0d column %0d layer %0d: got %h (%s), revision A gives %h (%s)", floor_field, row,
+                         col, layer, record, record_text(record), expected, record_text(expected)));
+        end
+      end
+    end
+  endfunction
+
+  function void floor_check_beat();
+    int row;
+    int col;
+    row = floor_beat / BEATS_PER_ROW;
+    col = STRIPE_COLS * (floor_beat % STRIPES) + 2 * ((floor_beat % BEATS_PER_ROW) / STRIPES);
+    for (int part = 0; part < 4; part++) begin
+      floor_check_record(row, col + part / 2, part % 2, out_data[32 * part +: 32]);
+    end
+    floor_beat++;
+    if (floor_beat == BEATS_PER_FIELD) begin
+      model_a.retire(floor_field);
+      floor_field++;
+      floor_beat = 0;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    floor_in_reset = !(floor_pin_history[2] && floor_pin_history[3]);
+    if (model_a != null) begin
+      if (floor_in_reset) begin
+        if (!floor_was_in_reset) clear_floor_checks();
+        model_a.reset();
+      end else begin
+        if (out_valid === 1'b1 && out_ready === 1'b1) floor_check_beat();
+        for (int s = 0; s < 2; s++) begin
+          if (!first_ready_seen[s] && src_ready[s] === 1'b1) begin
+            first_ready_seen[s] = 1'b1;
+            first_ready_taken[s] = (src_valid[s] === 1'b1);
+            first_ready_cfg[s] = src_cfg[s];
+            first_ready_data[s] = src_data[s];
+          end
+          if (src_valid[s] === 1'b1 && src_ready[s] === 1'b1) begin
+            if (is_floor_word(src_cfg[s], src_data[s])) begin
+              floor_words_taken[s]++;
+            end else begin
+              model_a.take(s, src_cfg[s], src_data[s]);
+            end
+          end
+        end
+      end
+    end
+    floor_was_in_reset = floor_in_reset;
+    floor_pin_history = {floor_pin_history[2:0], rst_n};
+  end
+
+  // stimulus
+  function automatic logic [63:0] floor_word_with_junk(int foreground, int background);
+    logic [63:0] word;
+    word = {script_random.next(), script_random.next()};
+    word[OPCODE_LSB +: 4] = FLOOR_OPCODE;
+    word[15:0] = {8'(background), 8'(foreground)};
+    return word;
+  endfunction
+
+  function void push_floor(int stream, int foreground, int background);
+    source[stream].push_word(1'b1, floor_word_with_junk(foreground, background));
+    floor_pending[stream] = '{foreground, background};
+  endfunction
+
+  // a field start, with the floors that it must give its field
+  function void push_floor_start(int stream, field_plan plan, int field);
+    source[stream].push_start(plan);
+    for (int layer = 0; layer < 2; layer++) begin
+      expected_floor[stream_key(field, stream, layer)] = floor_pending[stream][layer];
+    end
+  endfunction
+
+  function automatic logic [63:0] with_conf(logic [63:0] data, int layer, int conf);
+    data[32 * layer + CONF_LSB +: CONF_W] = CONF_W'(conf);
+    return data;
+  endfunction
+
+  // blocks with each layer's confidence capped, and every top_every-th background at 255
+  function void push_capped(int stream, field_plan plan, int first, int last, int cap[2], int top_every = 0);
+    logic [63:0] data;
+    for (int index = first; index <= last; index++) begin
+      data = plan.block(index);
+      for (int layer = 0; layer < 2; layer++) begin
+        if (int'(data[32 * layer + CONF_LSB +: CONF_W]) > cap[layer]) data = with_conf(data, layer, cap[layer]);
+      end
+      if (top_every > 0 && index % top_every == 0) data = with_conf(data, 1, 255);
+      source[stream].push_word(1'b0, data);
+    end
+  endfunction
+
+  // blocks with floor words and ignored configuration words between them
+  function void push_random_settings(int stream, field_plan plan, int first, int last, int percent);
+    logic [63:0] word;
+    for (int index = first; index <= last; index++) begin
+      if (script_random.chance(percent)) begin
+        if (script_random.chance(50)) begin
+          push_floor(stream, random_floor(), random_floor());
+        end else begin
+          word = {script_random.next(), script_random.next()};
+          word[OPCODE_LSB +: 4] = 4'(3 + script_random.below(14));
+          source[stream].push_word(1'b1, word);
+        end
+      end
+      source[stream].push_word(1'b0, plan.block(index));
+    end
+  endfunction
+
+  function automatic int random_floor();
+    case (script_random.below(4))
+      0: return 0;
+      1: return 255 - script_random.below(8);
+      default: return script_random.below(256);
+    endcase
+  endfunction
+
+  function void expect_revision_a(int field);
+    same_as_a[layer_key(field, 0)] = 1'b1;
+    same_as_a[layer_key(field, 1)] = 1'b1;
+  endfunction
+
+  // the floors must have changed the layer from revision A's output
+  function void check_floor_effect(string name, int field, int layer);
+    int key;
+    key = layer_key(field, layer);
+    $display("%s field %0d layer %0d: %0d filled, %0d kept, %0d blocks other than revision A's", name, field, layer,
+             fills.exists(key) ? fills[key] : 0, kept.exists(key) ? kept[key] : 0,
+             differ_a.exists(key) ? differ_a[key] : 0);
+    if (!differ_a.exists(key)) begin
+      fail($sformatf("%s: field %0d layer %0d is revision A's output, so its floors dropped nothing", name, field, layer));
+    end
+  endfunction
+
+  // between episodes a core reset, after which both sources start afresh
+  task automatic floor_begin(bit first);
+    floor_pending = '{'{0, 0}, '{0, 0}};
+    if (!first) begin
+      fork
+        core_reset_pulse(3 + script_random.below(4));
+        begin
+          wait_core_reset();
+          for (int s = 0; s < 2; s++) begin
+            source[s].flush();
+            source[s].drop_held = 1'b1;
+          end
+        end
+      join
+    end
+  endtask
+
+  task automatic floor_end(bit first, int count);
+    if (first) release_resets();
+    floor_fields_expected += count;
+    wait_fields(floor_fields_expected);
+  endtask
+
+  function automatic field_plan floor_plan(int number, int phase, int stream);
+    return plan(PAT_NATURAL, number, phase, stream);
+  endfunction
+
+  // floor words of 0, with the ignored bits set, give revision A's output
+  task automatic floor_zero(bit first);
+    field_plan plans[2];
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      plans[s] = floor_plan(1, 20 + 8 * s, s);
+      push_floor(s, 0, 0);
+      push_floor_start(s, plans[s], 0);
+      source[s].push_blocks(plans[s], 0, 10 * FIELD_COLS - 1);
+      push_floor(s, 0, 0);
+      source[s].push_blocks(plans[s], 10 * FIELD_COLS, 20 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(2, 0, s));
+    end
+    expect_revision_a(0);
+    floor_end(first, 1);
+  endtask
+
+  // floor 255 on one layer drops all below it and keeps conf 255
+  task automatic floor_max(bit first);
+    int cap[2];
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      push_floor(s, 255, 0);
+      push_floor_start(s, floor_plan(3, 36, s), 0);
+      cap = '{254, 255};
+      push_capped(s, floor_plan(3, 36, s), 0, 20 * FIELD_COLS - 1, cap);
+      push_floor(s, 0, 255);
+      push_floor_start(s, floor_plan(4, 12, s), 1);
+      cap = '{255, 254};
+      push_capped(s, floor_plan(4, 12, s), 0, 20 * FIELD_COLS - 1, cap, (s == NEXT) ? 40 : 0);
+      source[s].push_start(floor_plan(5, 0, s));
+    end
+    all_empty[layer_key(0, 0)] = 1'b1;
+    same_as_a[layer_key(0, 1)] = 1'b1;
+    same_as_a[layer_key(1, 0)] = 1'b1;
+    floor_end(first, 2);
+    if (!fills.exists(layer_key(0, 0)) || fills[layer_key(0, 0)] != FIELD_BLOCKS) begin
+      fail($sformatf("floor 255: %0d foreground blocks filled, expected all %0d",
+                     fills.exists(layer_key(0, 0)) ? fills[layer_key(0, 0)] : 0, FIELD_BLOCKS));
+    end
+    check_floor_effect("floor 255", 1, 1);
+    // only the next stream's background records of conf 255 are left, 120 of them
+    if (!kept.exists(layer_key(1, 1)) || kept[layer_key(1, 1)] > 20 * FIELD_COLS / 40) begin
+      fail($sformatf("floor 255: %0d background records kept, expected 1 to %0d",
+                     kept.exists(layer_key(1, 1)) ? kept[layer_key(1, 1)] : 0, 20 * FIELD_COLS / 40));
+    end
+  endtask
+
+  // random floors per field, stream and layer, with floor words inside the fields
+  task automatic floor_random(bit first);
+    field_plan plans[2];
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      for (int field = 0; field < 3; field++) begin
+        plans[s] = floor_plan(6 + field, script_random.below(64), s);
+        if (field == 0 || script_random.chance(50)) push_floor(s, random_floor(), random_floor());
+        push_floor_start(s, plans[s], field);
+        push_random_settings(s, plans[s], 0, 16 * FIELD_COLS - 1, 1);
+      end
+      source[s].push_start(floor_plan(9, 0, s));
+    end
+    source[PREV].gap_percent = 5;
+    source[NEXT].gap_percent = 10;
+    floor_end(first, 3);
+    source[PREV].gap_percent = 0;
+    source[NEXT].gap_percent = 0;
+    for (int field = 0; field < 3; field++) begin
+      $display("random floors of field %0d: prev %0d %0d, next %0d %0d", field, expected_floor[stream_key(field, 0, 0)],
+               expected_floor[stream_key(field, 0, 1)], expected_floor[stream_key(field, 1, 0)],
+               expected_floor[stream_key(field, 1, 1)]);
+
+      // the natural pattern has records below 120 on both layers of both streams
+      for (int layer = 0; layer < 2; layer++) begin
+        if (expected_floor[stream_key(field, 0, layer)] > 120 || expected_floor[stream_key(field, 1, layer)] > 120) begin
+          check_floor_effect("random floors", field, layer);
+        end
+      end
+    end
+  endtask
+
+  // a floor word in mid-field acts from the next field on
+  task automatic floor_mid(bit first);
+    field_plan plans[2];
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      plans[s] = floor_plan(10, 24, s);
+      push_floor_start(s, plans[s], 0);
+      source[s].push_blocks(plans[s], 0, 10 * FIELD_COLS + 37);
+      push_floor(s, (s == PREV) ? 180 : 120, (s == PREV) ? 120 : 180);
+      source[s].push_blocks(plans[s], 10 * FIELD_COLS + 38, 24 * FIELD_COLS - 1);
+      push_floor_start(s, floor_plan(11, 40, s), 1);
+      source[s].push_blocks(floor_plan(11, 40, s), 0, 16 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(12, 0, s));
+    end
+    expect_revision_a(0);
+    floor_end(first, 2);
+    check_floor_effect("mid-field floor", 1, 0);
+    check_floor_effect("mid-field floor", 1, 1);
+  endtask
+
+  // two floor words before a field start, and the last one counts
+  task automatic floor_last(bit first);
+    int early[2][2];
+    early = '{'{250, 240}, '{240, 250}};
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      push_floor(s, early[s][0], early[s][1]);
+      push_floor(s, (s == PREV) ? 130 : 95, (s == PREV) ? 95 : 130);
+      push_floor_start(s, floor_plan(13, 44, s), 0);
+      source[s].push_blocks(floor_plan(13, 44, s), 0, 20 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(14, 0, s));
+    end
+    floor_end(first, 1);
+    for (int s = 0; s < 2; s++) begin
+      for (int layer = 0; layer < 2; layer++) begin
+        if (!min_kept.exists(stream_key(0, s, layer)) || min_kept[stream_key(0, s, layer)] >= early[s][layer]) begin
+          fail($sformatf("two floor words: no %s record of layer %0d below the first word's floor %0d was kept",
+                         stream_name(s), layer, early[s][layer]));
+        end
+      end
+    end
+    check_floor_effect("last floor word", 0, 0);
+    check_floor_effect("last floor word", 0, 1);
+  endtask
+
+  // floor words while the streams seek after a core reset, one before a start that is
+  // discarded because the other stream is newer
+  task automatic floor_seek(bit first);
+    floor_begin(first);
+    source[PREV].push_blocks(plan(PAT_RANDOM, 15, 32, PREV), 0, 39);
+    push_floor(PREV, 100, 60);
+    source[PREV].push_blocks(plan(PAT_RANDOM, 15, 32, PREV), 40, 49);
+    push_floor_start(PREV, floor_plan(3, 28, PREV), 0);
+    push_floor(NEXT, 30, 30);
+    source[NEXT].push_start(floor_plan(2, 28, NEXT));
+    source[NEXT].push_blocks(plan(PAT_RANDOM, 15, 32, NEXT), 0, 19);
+    push_floor(NEXT, 70, 140);
+    push_floor_start(NEXT, floor_plan(3, 28, NEXT), 0);
+    for (int s = 0; s < 2; s++) begin
+      source[s].push_blocks(floor_plan(3, 28, s), 0, 20 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(4, 0, s));
+    end
+    floor_end(first, 1);
+    if (model.seeks[PREV] != 0 || model.seeks[NEXT] != 1) begin
+      fail($sformatf("floor while seeking: %0d and %0d seeks, expected 0 and 1", model.seeks[PREV], model.seeks[NEXT]));
+    end
+    check_floor_effect("floor while seeking", 0, 0);
+    check_floor_effect("floor while seeking", 0, 1);
+  endtask
+
+  // a floor word in the first cycle in which the streams take words after a core reset
+  task automatic floor_first_cycle(bit first);
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      push_floor(s, (s == PREV) ? 160 : 0, (s == PREV) ? 0 : 160);
+      push_floor_start(s, floor_plan(5, 16, s), 0);
+      source[s].push_blocks(floor_plan(5, 16, s), 0, 20 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(6, 0, s));
+    end
+    floor_end(first, 1);
+    for (int s = 0; s < 2; s++) begin
+      if (!first_ready_taken[s] || !is_floor_word(first_ready_cfg[s], first_ready_data[s])) begin
+        fail($sformatf("the %s stream did not take the floor word in its first ready cycle", stream_name(s)));
+      end
+    end
+    check_floor_effect("floor in the first cycle", 0, 0);
+    check_floor_effect("floor in the first cycle", 0, 1);
+  endtask
+
+  // Field 1's start waits at the queue head until the band has passed field 0,
+  // which closed after three rows, and the floor word behind it is taken meanwhile.
+  task automatic floor_queued(bit first);
+    int start_cycle;
+    int start_words;
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      push_floor(s, 90, 70);
+      push_floor_start(s, floor_plan(7, 52, s), 0);
+      source[s].push_blocks(floor_plan(7, 52, s), 0, 3 * FIELD_COLS - 1);
+      push_floor(s, 140, 0);
+      push_floor_start(s, floor_plan(8, 20, s), 1);
+      push_floor(s, 0, 180);
+      source[s].push_blocks(floor_plan(8, 20, s), 0, 16 * FIELD_COLS - 1);
+      push_floor_start(s, floor_plan(9, 44, s), 2);
+      source[s].push_blocks(floor_plan(9, 44, s), 0, 8 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(10, 0, s));
+    end
+    same_as_a[layer_key(1, 1)] = 1'b1;
+    if (first) release_resets();
+    while (!(model.running() && model.current[PREV] == 1)) @(negedge clk);
+    start_cycle = cycle;
+    start_words = words_taken[PREV];
+    while (words_taken[PREV] < start_words + 6) @(negedge clk);
+    $display("queued floor: the previous stream took its sixth word after field 1's start %0d cycles later",
+             cycle - start_cycle);
+    if (cycle - start_cycle < 1000) begin
+      fail("field 1's start did not wait while the floor word behind it was taken");
+    end
+    floor_end(1'b0, 3);
+    for (int field = 0; field < 3; field++) begin
+      check_floor_effect("queued floor", field, (field == 2) ? 1 : 0);
+    end
+  endtask
+
+  // A core reset in mid-traffic clears the floors. The sources go on, and the next
+  // field start after the reset has no floor word before it.
+  task automatic floor_core_reset(bit first);
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      push_floor(s, 210, 150);
+      push_floor_start(s, floor_plan(11, 8, s), 0);
+      source[s].push_blocks(floor_plan(11, 8, s), 0, 12 * FIELD_COLS - 1);
+      push_floor(s, 230, 230);
+      source[s].push_blocks(floor_plan(11, 8, s), 12 * FIELD_COLS, 40 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(12, 36, s));
+      source[s].push_blocks(floor_plan(12, 36, s), 0, 20 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(13, 0, s));
+    end
+    if (first) release_resets();
+    wait_blocks(PREV, 0, 16 * FIELD_COLS);
+    wait_blocks(NEXT, 0, 16 * FIELD_COLS);
+    core_reset_pulse(3 + script_random.below(6));
+    wait_cycles(4);
+    for (int s = 0; s < 2; s++) begin
+      expected_floor[stream_key(0, s, 0)] = 0;
+      expected_floor[stream_key(0, s, 1)] = 0;
+    end
+    expect_revision_a(0);
+    floor_end(1'b0, 1);
+    if (model.number[PREV] != 12 || model.number[NEXT] != 12) begin
+      fail($sformatf("core reset: the streams ran field %0d and %0d after the reset, expected 12", model.number[PREV],
+                     model.number[NEXT]));
+    end
+  endtask
+
+  // fabric resets in mid-traffic leave the floors of the open field and the pending ones
+  task automatic floor_fabric_reset(bit first);
+    floor_begin(first);
+    for (int s = 0; s < 2; s++) begin
+      push_floor(s, (s == PREV) ? 170 : 110, (s == PREV) ? 130 : 190);
+      push_floor_start(s, floor_plan(14, 60, s), 0);
+      source[s].push_blocks(floor_plan(14, 60, s), 0, 15 * FIELD_COLS - 1);
+      push_floor(s, (s == PREV) ? 100 : 200, (s == PREV) ? 160 : 90);
+      source[s].push_blocks(floor_plan(14, 60, s), 15 * FIELD_COLS, 30 * FIELD_COLS - 1);
+      push_floor_start(s, floor_plan(15, 4, s), 1);
+      source[s].push_blocks(floor_plan(15, 4, s), 0, 16 * FIELD_COLS - 1);
+      source[s].push_start(floor_plan(0, 0, s));
+    end
+    if (first) release_resets();
+    wait_blocks(PREV, 0, 8 * FIELD_COLS);
+    fabric_reset_pulse(3 + script_random.below(4));
+    wait_blocks(NEXT, 0, 20 * FIELD_COLS);
+    fabric_reset_pulse(3 + script_random.below(4));
+    wait_blocks(PREV, 1, 4 * FIELD_COLS);
+    fabric_reset_pulse(3 + script_random.below(4));
+    floor_end(1'b0, 2);
+    for (int field = 0; field < 2; field++) begin
+      check_floor_effect("fabric reset", field, 0);
+      check_floor_effect("fabric reset", field, 1);
+    end
+  endtask
+
+  // different floors on the two streams, rows apart across a field boundary, and a
+  // floor word taken while the previous stream discards blocks past its field's end
+  task automatic floor_skew(bit first);
+    int skew;
+    int widest;
+    bit overlap;
+    vrt_field field;
+    floor_begin(first);
+    push_floor(PREV, 120, 60);
+    push_floor_start(PREV, floor_plan(1, 16, PREV), 0);
+    source[PREV].push_blocks(floor_plan(1, 16, PREV), 0, FIELD_BLOCKS + 59);
+
+    // a floor word among the blocks past the field's end, which are discarded
+    push_floor(PREV, 200, 170);
+    source[PREV].push_blocks(floor_plan(1, 16, PREV), FIELD_BLOCKS + 60, FIELD_BLOCKS + 99);
+    push_floor_start(PREV, floor_plan(2, 48, PREV), 1);
+    source[PREV].push_blocks(floor_plan(2, 48, PREV), 0, 20 * FIELD_COLS - 1);
+    push_floor(NEXT, 0, 150);
+    push_floor_start(NEXT, floor_plan(1, 16, NEXT), 0);
+    source[NEXT].push_blocks(floor_plan(1, 16, NEXT), 0, 130 * FIELD_COLS - 1);
+    source[NEXT].push_pause(2500);
+    source[NEXT].push_blocks(floor_plan(1, 16, NEXT), 130 * FIELD_COLS, FIELD_BLOCKS - 1);
+    push_floor(NEXT, 90, 0);
+    push_floor_start(NEXT, floor_plan(2, 48, NEXT), 1);
+    source[NEXT].push_blocks(floor_plan(2, 48, NEXT), 0, 20 * FIELD_COLS - 1);
+    for (int s = 0; s < 2; s++) source[s].push_start(floor_plan(3, 0, s));
+    if (first) release_resets();
+    widest = 0;
+    overlap = 1'b0;
+    floor_fields_expected += 2;
+    while (fields_total < floor_fields_expected) begin
+      @(negedge clk);
+      if (model.running() && model.current[NEXT] == 0) begin
+        skew = stream_row(PREV) - stream_row(NEXT);
+        if (skew > widest) widest = skew;
+        field = model.field(0);
+        if (model.current[PREV] == 1 && field != null && field.blocks[PREV] == FIELD_BLOCKS &&
+            field.blocks[NEXT] < FIELD_BLOCKS && model.field(1) != null && model.field(1).blocks[PREV] > 0) begin
+          overlap = 1'b1;
+        end
+      end
+    end
+    $display("skewed floors: streams up to %0d source rows apart", widest);
+    if (widest < 3 || !overlap) begin
+      fail($sformatf("the previous stream was %0d rows ahead at most and %s field 1 while the next was in field 0",
+                     widest, overlap ? "entered" : "never entered"));
+    end
+    for (int field = 0; field < 2; field++) begin
+      check_floor_effect("skewed floors", field, 0);
+      check_floor_effect("skewed floors", field, 1);
+    end
+  endtask
+
+  task automatic run_floor_test();
+    model_a = new();
+    case (test_name)
+      "floors": begin
+        floor_zero(1'b1);
+        floor_max(1'b0);
+        floor_random(1'b0);
+        floor_mid(1'b0);
+        floor_last(1'b0);
+        floor_seek(1'b0);
+        floor_first_cycle(1'b0);
+        floor_queued(1'b0);
+        floor_core_reset(1'b0);
+        floor_fabric_reset(1'b0);
+        floor_skew(1'b0);
+      end
+      "floor_zero": floor_zero(1'b1);
+      "floor_max": floor_max(1'b1);
+      "floor_random": floor_random(1'b1);
+      "floor_mid": floor_mid(1'b1);
+      "floor_last": floor_last(1'b1);
+      "floor_seek": floor_seek(1'b1);
+      "floor_first_cycle": floor_first_cycle(1'b1);
+      "floor_queued": floor_queued(1'b1);
+      "floor_core_reset": floor_core_reset(1'b1);
+      "floor_fabric_reset": floor_fabric_reset(1'b1);
+      "floor_skew": floor_skew(1'b1);
+      default: finish_fail($sformatf("unknown test %s", test_name));
+    endcase
+    $display("floor words taken: %0d prev, %0d next", floor_words_taken[PREV], floor_words_taken[NEXT]);
+    finish_run(floor_fields_expected);
+  endtask
