--- a/model/vrt_model.sv
+++ b/model/vrt_model.sv
@@ -206,6 +206,8 @@
       record[VX_LSB +: VX_W] = VX_W'(vx);
       record[VY_LSB +: VY_W] = VY_W'(vy);
       record[DEPTH_LSB +: DEPTH_W] = 4'd15;
+      // a fill's confidence is its support
+      record[CONF_LSB +: CONF_W] = CONF_W'(count);
       return record;
     endfunction
 
