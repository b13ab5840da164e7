deliberate test bug: MARGIN is sign-extended, so a MARGIN of 2048 or more reads as
negative and sets no tie.

diff --git a/rtl/dfc_tree_engine.sv b/rtl/dfc_tree_engine.sv
index 8b77d39..652c71f 100644
--- a/rtl/dfc_tree_engine.sv
+++ b/rtl/dfc_tree_engine.sv
@@ -292,7 +292,7 @@ module dfc_tree_engine (
     logic [13:0] total;
 
     assign other = {{2{class_sum[j][11]}}, class_sum[j]};
-    assign limit = {2'b00, margin};
+    assign limit = {{2{margin[11]}}, margin};
     assign greatest = ~{{2{greatest_sum[11]}}, greatest_sum};
     assign partial = other ^ limit ^ greatest;
     assign carry = {(other[12:0] & limit[12:0]) | (other[12:0] & greatest[12:0])
