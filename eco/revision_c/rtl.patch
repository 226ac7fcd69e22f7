diff -ru a/rtl/vrt_median.sv b/rtl/vrt_median.sv
--- a/rtl/vrt_median.sv
+++ b/rtl/vrt_median.sv
@@ -1,10 +1,12 @@
 module vrt_median #(
-  parameter int WIDTH = 10
+  parameter int WIDTH = 10,
+  parameter bit SUPPORT = 1'b0
 ) (
   input  logic                   clk,
   input  logic [7:0][WIDTH-1:0]  value,
   input  logic [7:0]             valid,
-  output logic [WIDTH-1:0]       median
+  output logic [WIDTH-1:0]       median,
+  output logic [3:0]             support
 );
 
   logic [7:0][WIDTH-1:0]  biased;
@@ -72,4 +74,22 @@
     median <= chosen;
   end
 
+  // The count of valid values is 2 * target + 2 - parity, so the first stage
+  // keeps only its parity beside the target. With no valid value the target
+  // is 7 and the count wraps to 0. Only one of the medians that share a mask
+  // carries it.
+  if (SUPPORT) begin : g_support
+    logic s1_parity;
+
+    always_ff @(posedge clk) begin
+      s1_parity <= count[0];
+    end
+
+    always_ff @(posedge clk) begin
+      support <= {s1_target, ~s1_parity} + 4'd1;
+    end
+  end else begin : g_no_support
+    assign support = '0;
+  end
+
 endmodule
diff -ru a/rtl/vrt_readout.sv b/rtl/vrt_readout.sv
--- a/rtl/vrt_readout.sv
+++ b/rtl/vrt_readout.sv
@@ -173,6 +173,7 @@
 
   logic [VX_W-1:0]             median_vx;
   logic [VY_W-1:0]             median_vy;
+  logic [3:0]                  median_support;
   logic [REC_W-1:0]            fill_rec;
   logic [REC_W-1:0]            out_rec;
 
@@ -595,22 +596,24 @@
     end
   end
 
-  vrt_median #(.WIDTH(VX_W)) u_median_vx (
-    .clk    (clk),
-    .value  (m0_vx),
-    .valid  (m0_mask),
-    .median (median_vx)
+  vrt_median #(.WIDTH(VX_W), .SUPPORT(1'b1)) u_median_vx (
+    .clk     (clk),
+    .value   (m0_vx),
+    .valid   (m0_mask),
+    .median  (median_vx),
+    .support (median_support)
   );
 
   vrt_median #(.WIDTH(VY_W)) u_median_vy (
-    .clk    (clk),
-    .value  (m0_vy),
-    .valid  (m0_mask),
-    .median (median_vy)
+    .clk     (clk),
+    .value   (m0_vy),
+    .valid   (m0_mask),
+    .median  (median_vy),
+    .support ()
   );
 
-  // filled blocks: farthest depth, no confidence, previous field
-  assign fill_rec = {1'b0, {CONF_W{1'b0}}, {DEPTH_W{1'b1}}, median_vy, median_vx};
+  // filled blocks: farthest depth, neighbour count as confidence, previous field
+  assign fill_rec = {1'b0, CONF_W'(median_support), {DEPTH_W{1'b1}}, median_vy, median_vx};
   assign out_rec = m2_center_flag ? m2_center : fill_rec;
 
   always_ff @(posedge clk) begin
