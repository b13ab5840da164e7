# Curacao-DFC reference on IHP SG13G2, synthesis only: sign-off configuration
include = "signoff/curacao_dfc_ihp.limits.toml"
design = "designs/curacao_dfc_ihp.json"
patience = 4
related_clocks = [["clk", "ring_clk"]]

[files]
synth = "build/curacao_dfc_ihp/1_synth.v"
odb = "build/curacao_dfc_ihp/1_synth.odb"

[[mode]]
name = "func"
sdc = ["constraints/curacao_dfc_ihp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curacao_dfc_ihp.shift.sdc"]

# Scan ports
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "The reference is synthesis only and gets no scan chains, which only the sky130 back end stitches, so scan_in drives nothing (Curacao-DFC specification, section Clocks, resets and modes)."

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "The reference is synthesis only and gets no scan chains, which only the sky130 back end stitches, so scan_out stays tied low (Curacao-DFC specification, section Clocks, resets and modes)."

# Line buffer and tree banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
