deliberate test bug: row 3 is taken ahead of row 1's alignment check, so a misaligned atomic in a
window that denies its kind completes with CA instead of UR.

--- a/build/eco/src/rtl/amo_ingress.sv
+++ b/build/eco/src/rtl/amo_ingress.sv
@@ -453,7 +453,7 @@
 
   always_ff @(posedge decode_clock) begin
     decode_atomic       <= atomic_ok;
-    decode_fits         <= atomic_fits;
+    decode_fits         <= size_ok && upper_zero;
     decode_config       <= is_config;
     decode_config_write <= head_kind == KIND_CONFIG_WRITE;
     decode_op           <= op_code;
