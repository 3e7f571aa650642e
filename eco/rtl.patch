diff -ru a/rtl/amo_ingress.sv b/rtl/amo_ingress.sv
--- a/rtl/amo_ingress.sv	2026-12-22 03:03:25.964861127 +0000
+++ b/rtl/amo_ingress.sv	2026-12-22 04:48:37.605040705 +0000
@@ -329,6 +329,9 @@
   logic       aligned;
   logic       upper_zero;
   logic [7:0] window_hit;
+  // kept as nets, so that an ECO on the 1.0 layout finds each window's term
+  (* keep *) logic [7:0] window_holds;
+  logic       atomic_fits;
   logic       atomic_ok;
   logic [1:0] op_code;
   logic [1:0] size_code;
@@ -357,20 +360,24 @@
       permitted = (is_fetch_add && window_ctrl[w][1])
                || (is_swap && window_ctrl[w][2])
                || (is_compare_swap && window_ctrl[w][3]);
-      window_hit[w] = window_ctrl[w][0] && permitted
-                   && head_address[47:0] >= window_base[w]
-                   && head_address[47:0] <= window_limit[w];
+      window_holds[w] = window_ctrl[w][0]
+                     && head_address[47:0] >= window_base[w]
+                     && head_address[47:0] <= window_limit[w];
+      window_hit[w]   = window_holds[w] && permitted;
     end
   end
 
   // The window compare takes the cycle in which the header waits for its
   // payload. It is done again after a header or a configuration write, and
-  // the head waits for it.
+  // the head waits for it. Both bits load in every cycle on the free clock,
+  // so the wait covers the second as well.
   logic window_ok;
+  logic window_cover;
   logic window_stale;
 
   always_ff @(posedge clk) begin
-    window_ok <= |window_hit;
+    window_ok    <= |window_hit;
+    window_cover <= |window_holds;
   end
 
   always_ff @(posedge clk) begin
@@ -381,8 +388,14 @@
     end
   end
 
-  assign atomic_ok = size_ok && aligned && upper_zero && window_ok;
-  assign op_code   = is_fetch_add ? OP_FETCH_ADD : is_swap ? OP_SWAP : OP_COMPARE_SWAP;
+  // A denied atomic completes with CA only if it also fits its kind, which
+  // the next stage reads from decode_fits.
+  assign atomic_fits = size_ok && aligned && upper_zero;
+  assign atomic_ok   = atomic_fits && window_ok;
+  assign op_code     = window_cover && !window_ok ? OP_DENIED
+                     : is_fetch_add               ? OP_FETCH_ADD
+                     : is_swap                    ? OP_SWAP
+                     :                              OP_COMPARE_SWAP;
   assign size_code = head_size == 4'd2 ? SIZE_4 : head_size == 4'd3 ? SIZE_8 : SIZE_16;
 
   // operands replicated across 128 bits so every ALU lane finds its half
@@ -405,6 +418,7 @@
   logic              direct_fire;
   logic              decode_clock;
   logic              decode_atomic;
+  logic              decode_fits;
   logic              decode_config;
   logic              decode_config_write;
   logic [1:0]        decode_op;
@@ -439,6 +453,7 @@
 
   always_ff @(posedge decode_clock) begin
     decode_atomic       <= atomic_ok;
+    decode_fits         <= atomic_fits;
     decode_config       <= is_config;
     decode_config_write <= head_kind == KIND_CONFIG_WRITE;
     decode_op           <= op_code;
@@ -464,7 +479,9 @@
   assign direct_valid       = decode_valid && !decode_atomic;
   assign direct_requester   = decode_requester;
   assign direct_tag         = decode_tag;
-  assign direct_status      = config_ok ? STATUS_SC : STATUS_UR;
+  assign direct_status      = config_ok                              ? STATUS_SC
+                            : decode_fits && decode_op == OP_DENIED ? STATUS_CA
+                            :                                         STATUS_UR;
   assign direct_data        = config_ok && !decode_config_write ? config_rdata : 64'd0;
   assign direct_push        = !(config_ok && config_count && !decode_config_write);
   assign direct_count_index = decode_config ? config_count_index : decode_requester;
diff -ru a/rtl/amo_pkg.sv b/rtl/amo_pkg.sv
--- a/rtl/amo_pkg.sv	2026-12-22 03:03:25.965007330 +0000
+++ b/rtl/amo_pkg.sv	2026-12-22 04:48:37.421136394 +0000
@@ -30,6 +30,10 @@
   localparam logic [1:0] OP_SWAP         = 2'd1;
   localparam logic [1:0] OP_COMPARE_SWAP = 2'd2;
 
+  // Enabled windows hold the address but none permits the kind. The decode
+  // stage keeps it in the operation field, which no refusal reads otherwise.
+  localparam logic [1:0] OP_DENIED       = 2'd3;
+
   localparam logic [1:0] SIZE_4  = 2'd0;
   localparam logic [1:0] SIZE_8  = 2'd1;
   localparam logic [1:0] SIZE_16 = 2'd2;
