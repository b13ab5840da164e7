deliberate test bug: the near-tie compare is off by one, so a difference equal to MARGIN
no longer sets the tie flag (greatest - sum j < MARGIN).

diff --git a/rtl/dfc_tree_engine.sv b/rtl/dfc_tree_engine.sv
index 8b77d39..10a86ed 100644
--- a/rtl/dfc_tree_engine.sv
+++ b/rtl/dfc_tree_engine.sv
@@ -296,7 +296,7 @@ module dfc_tree_engine (
     assign greatest = ~{{2{greatest_sum[11]}}, greatest_sum};
     assign partial = other ^ limit ^ greatest;
     assign carry = {(other[12:0] & limit[12:0]) | (other[12:0] & greatest[12:0])
-                    | (limit[12:0] & greatest[12:0]), 1'b1};
+                    | (limit[12:0] & greatest[12:0]), 1'b0};
     assign total = partial + carry;
     assign near[j] = !win_q[j] && !total[13];
   end
