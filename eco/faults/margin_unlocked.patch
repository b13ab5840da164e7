deliberate test bug: the lock is not applied to MARGIN, so it is written and read
while the block is enabled or busy.

diff --git a/rtl/dfc_regs.sv b/rtl/dfc_regs.sv
index cfeba4d..4c9a548 100644
--- a/rtl/dfc_regs.sv
+++ b/rtl/dfc_regs.sv
@@ -140,7 +140,7 @@ module dfc_regs (
   assign is_mapped = is_writable || is_status || is_counter;
 
   assign bad = !is_mapped || (access_write && !is_writable);
-  assign refused = is_locked && (enable || !datapath_idle);
+  assign refused = is_locked && !is_margin && (enable || !datapath_idle);
   assign status = bad ? STATUS_BAD : refused ? STATUS_REFUSED : STATUS_DONE;
 
   assign write_ok = state == DECODE && status == STATUS_DONE && access_write;
