deliberate test bug: an atomic is refused with CA when any enabled window that holds its address
denies its kind, even when another window that holds it permits the kind.

--- a/build/eco/src/rtl/amo_ingress.sv
+++ b/build/eco/src/rtl/amo_ingress.sv
@@ -376,7 +376,7 @@
   logic window_stale;
 
   always_ff @(posedge clk) begin
-    window_ok    <= |window_hit;
+    window_ok    <= |window_hit && !(|(window_holds & ~window_hit));
     window_cover <= |window_holds;
   end
 
