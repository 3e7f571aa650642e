deliberate test bug: the denial ignores the cover bit, so an atomic whose address no enabled
window holds (row 4) completes with CA instead of UR.

--- a/build/eco/src/rtl/amo_ingress.sv
+++ b/build/eco/src/rtl/amo_ingress.sv
@@ -392,7 +392,7 @@
   // the next stage reads from decode_fits.
   assign atomic_fits = size_ok && aligned && upper_zero;
   assign atomic_ok   = atomic_fits && window_ok;
-  assign op_code     = window_cover && !window_ok ? OP_DENIED
+  assign op_code     = !window_ok                 ? OP_DENIED
                      : is_fetch_add               ? OP_FETCH_ADD
                      : is_swap                    ? OP_SWAP
                      :                              OP_COMPARE_SWAP;
