deliberate test bug: MARGIN is left out of the lock, so it can be written and read
while the block is enabled or busy.

diff --git a/rtl/dfc_regs.sv b/rtl/dfc_regs.sv
index cfeba4d..c0b98ae 100644
--- a/rtl/dfc_regs.sv
+++ b/rtl/dfc_regs.sv
@@ -135,7 +135,7 @@ module dfc_regs (
   assign is_counter = access_addr[15:3] == 13'h0002;
   assign is_tree = access_addr[15:10] == 6'b100000;
 
-  assign is_locked = is_threshold || is_margin || is_scale || is_tree;
+  assign is_locked = is_threshold || is_scale || is_tree;
   assign is_writable = is_control || is_locked;
   assign is_mapped = is_writable || is_status || is_counter;
 
