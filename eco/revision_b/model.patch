--- a/model/vrt_model.sv
+++ b/model/vrt_model.sv
@@ -5,6 +5,10 @@
   localparam int PREV = 0;
   localparam int NEXT = 1;
 
+  // floor word
+  localparam logic [3:0] FLOOR_OPCODE = 4'h2;
+  localparam int FLOOR_W = 8;
+
   // stream states after a core reset
   typedef enum int {
     SEEK,
@@ -51,6 +55,15 @@
     return word;
   endfunction
 
+  function automatic logic [63:0] floor_word(int foreground, int background);
+    logic [63:0] word;
+    word = '0;
+    word[OPCODE_LSB +: 4] = FLOOR_OPCODE;
+    word[0 +: FLOOR_W] = FLOOR_W'(foreground);
+    word[FLOOR_W +: FLOOR_W] = FLOOR_W'(background);
+    return word;
+  endfunction
+
   function automatic int lower_median(int values[8], int count);
     int sorted[8];
     int temp;
@@ -74,6 +87,7 @@
   class vrt_field;
 
     int phase[2];
+    int floor[2][2];
     int blocks[2];
     bit opened[2];
     bit closed[2];
@@ -91,15 +105,18 @@
       end
       for (int stream = 0; stream < 2; stream++) begin
         phase[stream] = 0;
+        floor[stream][0] = 0;
+        floor[stream][1] = 0;
         blocks[stream] = 0;
         opened[stream] = 1'b0;
         closed[stream] = 1'b0;
       end
     endfunction
 
-    function void open(int stream, int start_phase);
+    function void open(int stream, int start_phase, int start_floor[2]);
       opened[stream] = 1'b1;
       phase[stream] = start_phase;
+      floor[stream] = start_floor;
     endfunction
 
     function void close(int stream);
@@ -131,6 +148,9 @@
         record[SRC_BIT] = (stream == NEXT);
         target_col = project(col, record_vx(record), factor);
         target_row = project(row, record_vy(record), factor);
+        if (int'(record[CONF_LSB +: CONF_W]) < floor[stream][layer]) begin
+          continue;
+        end
         if (target_col >= 0 && target_col < FIELD_COLS && target_row >= 0 && target_row < FIELD_ROWS) begin
           offer(layer, target_row, target_col, record);
         end
@@ -214,6 +234,8 @@
     int number[2];
     int seeks[2];
     int start_phase[2];
+    int pending_floor[2][2];
+    int start_floor[2][2];
     int current[2];
     int first_field;
     vrt_field fields[$];
@@ -228,6 +250,8 @@
         number[stream] = 0;
         seeks[stream] = 0;
         start_phase[stream] = 0;
+        pending_floor[stream] = '{0, 0};
+        start_floor[stream] = '{0, 0};
         current[stream] = -1;
       end
       first_field = 0;
@@ -270,7 +294,7 @@
       end
     endfunction
 
-    function void open_field(int stream, int phase);
+    function void open_field(int stream, int phase, int floor[2]);
       vrt_field target;
       if (current[stream] >= 0) begin
         target = field(current[stream]);
@@ -283,14 +307,14 @@
         target = new();
         fields.push_back(target);
       end
-      field(current[stream]).open(stream, phase);
+      field(current[stream]).open(stream, phase, floor);
     endfunction
 
     function void start_both();
       state[PREV] = RUN;
       state[NEXT] = RUN;
-      open_field(PREV, start_phase[PREV]);
-      open_field(NEXT, start_phase[NEXT]);
+      open_field(PREV, start_phase[PREV], start_floor[PREV]);
+      open_field(NEXT, start_phase[NEXT], start_floor[NEXT]);
     endfunction
 
     // The stream with the older number seeks again and stops at its next field
@@ -314,12 +338,20 @@
       bit field_start;
       vrt_field target;
       field_start = cfg && data[OPCODE_LSB +: 4] == OP_FIELD_START;
+
+      // floor words act in word order, whatever the state
+      if (cfg && data[OPCODE_LSB +: 4] == FLOOR_OPCODE) begin
+        pending_floor[stream][0] = int'(data[0 +: FLOOR_W]);
+        pending_floor[stream][1] = int'(data[FLOOR_W +: FLOOR_W]);
+      end
+
       case (state[stream])
         SEEK: begin
           if (field_start) begin
             state[stream] = WAIT;
             number[stream] = int'(data[FIELD_NUM_LSB +: FIELD_NUM_W]);
             start_phase[stream] = int'(data[PHASE_LSB +: PHASE_W]);
+            start_floor[stream] = pending_floor[stream];
             if (state[1 - stream] == WAIT) begin
               compare_numbers();
             end
@@ -327,7 +359,7 @@
         end
         RUN: begin
           if (field_start) begin
-            open_field(stream, int'(data[PHASE_LSB +: PHASE_W]));
+            open_field(stream, int'(data[PHASE_LSB +: PHASE_W]), pending_floor[stream]);
           end else if (!cfg) begin
             target = field(current[stream]);
             if (target != null && !target.closed[stream]) begin
