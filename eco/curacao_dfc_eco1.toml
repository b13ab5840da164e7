# Curacao-DFC release 1.2 on sky130hd: function sign-off of the patched copy, with the change's own faults
include = "signoff/curacao_dfc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "ring_clk"]]

[files]
synth = "build/curacao_dfc/1_synth.v"
odb = "build/curacao_dfc/6_final.odb"
gds = "build/curacao_dfc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/curacao_dfc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curacao_dfc.shift.sdc"]

# Line buffer and tree banks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "The SRAM view limits its address and mask pins to a 0.04 ns slew, which no kit cell meets at the slow corner, so they are held to the SDC's 0.5 ns limit."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops and the chains are stitched in the back end, after synthesis."

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "Where chain 7 passes from ring_clk flops to clk flops, the lockup latch holds the last ring_clk bit for half a cycle. Its output reaches only the next flop's scan input, so it acts only while scan shifts."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "The ring request reaches the core through the two-flop synchronizer u_regs.u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.in_reset"]
reason = "The core acknowledge and the core reset status reach the ring through the two-flop synchronizer u_ring.u_core_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_addr", "u_ring.ring_wdata", "u_ring.ring_write"]
reason = "The ring side holds address, data and write flag while its request is up, and the core copies them only once the synchronized request is seen."

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_status"]
reason = "The core holds read data and status while its acknowledge is up, and the ring side reads them only once the synchronized acknowledge is seen."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset port reaches only the two-flop chain of u_core_reset_sync, which takes both its assertion and its release into clk."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring reset port asserts asynchronously and is released through u_ring_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "Test mode bypasses both reset synchronizers, so the reset ports drive the flops directly while scan shifts."

# Faults of engineering change 1, which the random mutant draw cannot aim at
[[fault]]
name = "margin_off_by_one"
patch = "eco/faults/margin_off_by_one.patch"
fails = "bench"

[[fault]]
name = "margin_signed"
patch = "eco/faults/margin_signed.patch"
fails = "bench"

[[fault]]
name = "margin_unlocked"
patch = "eco/faults/margin_unlocked.patch"
fails = "bench"
