deliberate test bug: the cover bit ignores the enable bit, so a disabled window that holds the
address turns a row-4 refusal (UR) into a row-3 refusal (CA).

--- a/build/eco/src/rtl/amo_ingress.sv
+++ b/build/eco/src/rtl/amo_ingress.sv
@@ -360,10 +360,9 @@
       permitted = (is_fetch_add && window_ctrl[w][1])
                || (is_swap && window_ctrl[w][2])
                || (is_compare_swap && window_ctrl[w][3]);
-      window_holds[w] = window_ctrl[w][0]
-                     && head_address[47:0] >= window_base[w]
+      window_holds[w] = head_address[47:0] >= window_base[w]
                      && head_address[47:0] <= window_limit[w];
-      window_hit[w]   = window_holds[w] && permitted;
+      window_hit[w]   = window_ctrl[w][0] && window_holds[w] && permitted;
     end
   end
 
