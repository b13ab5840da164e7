deliberate test bug: the near-tie compare is off by one, so a difference equal to MARGIN
no longer sets the tie flag (sum i - sum j < MARGIN).

diff --git a/rtl/dfc_tree_engine.sv b/rtl/dfc_tree_engine.sv
index 2b42e48..927184d 100644
--- a/rtl/dfc_tree_engine.sv
+++ b/rtl/dfc_tree_engine.sv
@@ -288,7 +288,7 @@ module dfc_tree_engine (
         assign greatest = ~{{2{sum_next[i][11]}}, sum_next[i]};
         assign partial = other ^ limit ^ greatest;
         assign carry = {(other[12:0] & limit[12:0]) | (other[12:0] & greatest[12:0])
-                        | (limit[12:0] & greatest[12:0]), 1'b1};
+                        | (limit[12:0] & greatest[12:0]), 1'b0};
         assign total = partial + carry;
         assign near[i][j] = !total[13];
       end
