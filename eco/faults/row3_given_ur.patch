deliberate test bug: a row-3 refusal (an enabled window holds the address but none permits the
kind) completes with UR, as every window refusal did in release 1.0.

--- a/build/eco/src/rtl/amo_ingress.sv
+++ b/build/eco/src/rtl/amo_ingress.sv
@@ -479,9 +479,7 @@
   assign direct_valid       = decode_valid && !decode_atomic;
   assign direct_requester   = decode_requester;
   assign direct_tag         = decode_tag;
-  assign direct_status      = config_ok                              ? STATUS_SC
-                            : decode_fits && decode_op == OP_DENIED ? STATUS_CA
-                            :                                         STATUS_UR;
+  assign direct_status      = config_ok ? STATUS_SC : STATUS_UR;
   assign direct_data        = config_ok && !decode_config_write ? config_rdata : 64'd0;
   assign direct_push        = !(config_ok && config_count && !decode_config_write);
   assign direct_count_index = decode_config ? config_count_index : decode_requester;
