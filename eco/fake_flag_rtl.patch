--- a/rtl/djt_track_writer.v
+++ b/rtl/djt_track_writer.v
@@ -33,6 +33,7 @@
     reg [2:0]   pin_bx;
     reg [7:0]   pin_valid;
     reg [423:0] pin_track;
+    reg [7:0]   pin_fake;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -47,6 +48,7 @@
         pin_valid <= trk_valid;
         for (lane = 0; lane < 8; lane = lane + 1) begin
             pin_track[53*lane +: 53] <= trk_data[64*lane +: 53];
+            pin_fake[lane] <= trk_data[64*lane + 53];
         end
     end
 
@@ -81,7 +83,8 @@
     assign write_enable = write_beat;
     assign write_address = pointer;
     assign write_track = pin_track;
-    assign write_valid = pin_valid;
+    // A track that the track finder flags as fake (bit 53) is stored as not valid, so that no jet uses it.
+    assign write_valid = pin_valid & ~pin_fake;
 
     // crossing table
     wire [1:0] table_next = table_newest + 2'd1;
