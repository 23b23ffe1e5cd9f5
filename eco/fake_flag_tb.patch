--- a/tb/murex_djt_tb.sv
+++ b/tb/murex_djt_tb.sv
@@ -244,7 +244,7 @@
 
   task automatic load_case;
     string base;
-    base = {"tests/cases/", test};
+    base = {"tests/cases/release_1_1/", test};
     $readmemh({base, ".head.hex"}, head);
     $readmemh({base, ".clk.hex"}, clk_words);
     $readmemh({base, ".trk.hex"}, track_beats);
