diff -ru a/rtl/vrt_pkg.sv b/rtl/vrt_pkg.sv
--- a/rtl/vrt_pkg.sv
+++ b/rtl/vrt_pkg.sv
@@ -40,6 +40,8 @@
   parameter int PHASE_W = 6;
   parameter int FIELD_NUM_LSB = 8;
   parameter int FIELD_NUM_W = 4;
+  parameter logic [3:0] OP_FLOOR = 4'h2;
+  parameter int FLOOR_LSB = 0;
 
   // link credits
   parameter int XBAR_QUEUE_DEPTH = 4;
diff -ru a/rtl/vrt_proj.sv b/rtl/vrt_proj.sv
--- a/rtl/vrt_proj.sv
+++ b/rtl/vrt_proj.sv
@@ -41,6 +41,7 @@
   logic [1:0][ROW_W-1:0]         stream_row;
   logic [1:0][ROW_W-1:0]         stream_abs;
   logic [1:0][PHASE_W-1:0]       stream_phase;
+  logic [1:0][1:0]               stream_keep;
   logic [1:0][1:0]               sync_state;
   logic [1:0][FIELD_NUM_W-1:0]   sync_field;
 
@@ -54,6 +55,7 @@
   logic [PROJ_LANES-1:0][ROW_W-1:0]    lane_row;
   logic [PROJ_LANES-1:0][ROW_W-1:0]    lane_abs;
   logic [PROJ_LANES-1:0][PHASE_W-1:0]  lane_phase;
+  logic [PROJ_LANES-1:0][1:0]          lane_keep;
 
   // reset and band release capture
   always_ff @(posedge clk) begin
@@ -92,7 +94,8 @@
     .item_col    (stream_col[0]),
     .item_row    (stream_row[0]),
     .item_abs    (stream_abs[0]),
-    .item_phase  (stream_phase[0])
+    .item_phase  (stream_phase[0]),
+    .item_keep   (stream_keep[0])
   );
 
   vrt_src_if #(
@@ -118,7 +121,8 @@
     .item_col    (stream_col[1]),
     .item_row    (stream_row[1]),
     .item_abs    (stream_abs[1]),
-    .item_phase  (stream_phase[1])
+    .item_phase  (stream_phase[1]),
+    .item_keep   (stream_keep[1])
   );
 
   // streams to lanes
@@ -137,6 +141,7 @@
     assign lane_row[0] = stream_row[pick_next];
     assign lane_abs[0] = stream_abs[pick_next];
     assign lane_phase[0] = stream_phase[pick_next];
+    assign lane_keep[0] = stream_keep[pick_next];
     assign stream_ready[0] = lane_ready[0] & ~pick_next;
     assign stream_ready[1] = lane_ready[0] & pick_next;
 
@@ -158,6 +163,7 @@
       assign lane_row[lane] = stream_row[lane];
       assign lane_abs[lane] = stream_abs[lane];
       assign lane_phase[lane] = stream_phase[lane];
+      assign lane_keep[lane] = stream_keep[lane];
       assign stream_ready[lane] = lane_ready[lane];
     end
   end
@@ -192,6 +198,7 @@
       .item_row    (lane_row[lane]),
       .item_abs    (lane_abs[lane]),
       .item_phase  (lane_phase[lane]),
+      .item_keep   (lane_keep[lane]),
       .cand_valid  (cand_valid),
       .cand_take   (cand_take),
       .cand_mark   (cand_mark),
diff -ru a/rtl/vrt_proj_lane.sv b/rtl/vrt_proj_lane.sv
--- a/rtl/vrt_proj_lane.sv
+++ b/rtl/vrt_proj_lane.sv
@@ -14,6 +14,7 @@
   input  logic [ROW_W-1:0]              item_row,
   input  logic [ROW_W-1:0]              item_abs,
   input  logic [PHASE_W-1:0]            item_phase,
+  input  logic [1:0]                    item_keep,
 
   output logic                          cand_valid,
   input  logic                          cand_take,
@@ -32,6 +33,7 @@
   logic                          step_free;
   logic                          step_load;
   logic                          step_mark;
+  logic [1:0]                    step_keep;
   logic [STRIPE_W-1:0]           step_stripe;
   logic [COL_W-1:0]              step_col;
   logic [ROW_W-1:0]              step_row;
@@ -92,6 +94,7 @@
   always_ff @(posedge clk) begin
     if (step_load) begin
       step_mark <= item_mark;
+      step_keep <= item_keep;
       step_stripe <= item_stripe;
       step_col <= item_col;
       step_row <= item_row;
@@ -134,7 +137,7 @@
 
     always_ff @(posedge clk) begin
       if (cand_load) begin
-        cand_keep[layer] <= step_mark | (~col_drop & ~row_drop);
+        cand_keep[layer] <= step_mark | (step_keep[layer] & ~col_drop & ~row_drop);
         cand_stripe[layer] <= step_mark ? '0 : target_stripe;
         cand_col[layer] <= step_mark ? '0 : target_col[COL_W-1:0];
         cand_row[layer] <= step_mark ? step_abs : target_abs;
diff -ru a/rtl/vrt_src_if.sv b/rtl/vrt_src_if.sv
--- a/rtl/vrt_src_if.sv
+++ b/rtl/vrt_src_if.sv
@@ -27,7 +27,8 @@
   output logic [COL_W-1:0]       item_col,
   output logic [ROW_W-1:0]       item_row,
   output logic [ROW_W-1:0]       item_abs,
-  output logic [PHASE_W-1:0]     item_phase
+  output logic [PHASE_W-1:0]     item_phase,
+  output logic [1:0]             item_keep
 );
 
   localparam logic [1:0] SEEK = 2'd0;
@@ -52,6 +53,7 @@
   logic                   cap_word;
   logic                   cap_start;
   logic [FIELD_NUM_W-1:0] cap_field;
+  logic                   cap_floor;
 
   logic [1:0]             state;
   logic                   start_hit;
@@ -75,6 +77,7 @@
   logic [BLOCK_W-1:0]     head_data;
   logic                   head_start;
   logic                   head_live;
+  logic                   head_floor;
 
   logic                   field_open;
   logic [PHASE_W-1:0]     phase;
@@ -86,6 +89,11 @@
   logic [ROW_W-1:0]       final_row;
   logic                   mark_pend;
 
+  logic                   seek_floor;
+  logic                   run_floor;
+  logic [1:0][CONF_W-1:0] pending_floor;
+  logic [1:0][CONF_W-1:0] field_floor;
+
   logic                   item_free;
   logic                   row_start;
   logic [ROW_W-1:0]       band_gap;
@@ -141,6 +149,7 @@
   assign cap_word = cap_fresh & cap_valid;
   assign cap_start = cap_cfg & (cap_data[OPCODE_LSB +: 4] == OP_FIELD_START);
   assign cap_field = cap_data[FIELD_NUM_LSB +: FIELD_NUM_W];
+  assign cap_floor = cap_cfg & (cap_data[OPCODE_LSB +: 4] == OP_FLOOR);
 
   // The older stream seeks again and stops at its next field start of any
   // number, because its source may already have passed the newer one.
@@ -223,6 +232,7 @@
   assign head_data = fifo_data[rd_ptr];
   assign head_start = head_cfg & (head_data[OPCODE_LSB +: 4] == OP_FIELD_START);
   assign head_live = head_valid & ~mark_pend;
+  assign head_floor = head_cfg & (head_data[OPCODE_LSB +: 4] == OP_FLOOR);
 
   // row and band checks
   assign item_free = ~item_valid | item_ready;
@@ -300,6 +310,38 @@
     end
   end
 
+  // Floor words are decoded in stream order: at the capture register while
+  // seeking, since those words never enter the queue, and at the queue head
+  // once running. A field takes the pending floors when it opens.
+  assign seek_floor = (state == SEEK) & cap_word & cap_floor;
+  assign run_floor = head_live & head_floor;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pending_floor <= '0;
+    end else if (seek_floor) begin
+      pending_floor <= cap_data[FLOOR_LSB +: 2*CONF_W];
+    end else if (run_floor) begin
+      pending_floor <= head_data[FLOOR_LSB +: 2*CONF_W];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      field_floor <= '0;
+    end else if (open_field) begin
+      field_floor <= pending_floor;
+    end
+  end
+
+  // Floor compare of each layer, on the item register. A block item leaves
+  // the item register before its field can close, so the field floors hold
+  // still while it waits there, and the queue head's confidence bits need
+  // no multiplexer of their own.
+  for (genvar layer = 0; layer < 2; layer++) begin : g_floor
+    assign item_keep[layer] = (item_data[layer*REC_W + CONF_LSB +: CONF_W] >= field_floor[layer]);
+  end
+
   // item register
   always_ff @(posedge clk) begin
     if (rst) begin
