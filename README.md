# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Routed block](runs/final_pass16.png)

The picture shows run `pass16`, the base block of release 1.4: ten banks in
two rows of five, the line-buffer pairs in columns 0 to 3, the tree banks in
column 4, and the logic in the band between the rows.

Release 1.4 (commit `8cc9aa3`) carries the antenna repair. Its base block
was laid out from its sources with the flow of `397cad1` and signs off
(**SIGNOFF PASS** on `curacao_dfc`, run `pass16`), and no net of its GDS
breaks the technology LEF's side-area ratio on any metal (`make
check-antenna-gds`). Engineering change 1, the near-tie `MARGIN` register,
was made again as an ECO on that routed block with its patch and scripts
unchanged, and signs off under `curacao_dfc-eco1` (**SIGNOFF PASS**, run
`eco1-r14`); its GDS passes the same measurement. The block that carries the
change is the deliverable; section Release 1.4 gives both. Release 1.3's GDS
has 38 nets over the ratio (run `relG`) and is replaced by release 1.4.

## Targets and results

The figures of this section are those of release 1.4's base block (run
`pass16`); engineering change 1 changes a few of them, as section Release
1.4 shows.

Run `pass16` ends in **SIGNOFF PASS**: 30 of sign-off's checks pass, among
them slack (setup and hold in both modes at every corner), clocks,
electrical, DRC, LVS, antennas, routing, grid, IR drop, power, gate-level
simulation, equivalence, rtl, crossings, bench, coverage, mutants, lock and
record (every figure equal to the recorded one). The IHP level ends in
SIGNOFF OPEN with 13 checks passing (among them gatesim, equiv, rtl,
structure, crossings, bench, coverage, mutants and record), and the checks
that need a layout stand as rows that start with `tool:`, since the
reference is synthesis only.

The block is flat, so sign-off's timing is its flat timing. Each figure below
names the run that made it (records in `runs/`). Run `pass16` is `make gds
THREADS=8` in a checkout of `da07b25` with an empty build folder, then `make
signoff` and `make handoff` there (`runs/21_pass16.rst`). It repeats every
recorded figure of run `pass15`, the first layout with the flow of `397cad1`,
whose sources and flow release 1.4 keeps.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles; the rate holds for descriptors that arrive at an average age of 10 lines or more (Curacao-DFC specification, Rate and latency) | sign-off bench, `pass16` |
| Blobs dropped at that rate | 0 | 0 | sign-off bench, `pass16` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | sign-off bench, `pass16` |
| Mutants caught (sky130 level) | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants, `pass16` |
| Mutants caught (IHP level) | 85% | 27 of 30, 19 of 20 | sign-off mutants on the IHP level, `pass16` |
| Coverage | 90% of lines and branches | 100% of lines, 431 of 432 branches | sign-off coverage, `pass16` |
| Size | about 36,000 cells | 39,231 cells from synthesis | sign-off size, `pass16` |
| Core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns met | +0.113 ns | sign-off slack, `pass16` |
| Hold, worst over the corners (func) | met | +0.061 ns (ff) | sign-off slack, `pass16` |
| Scan shift (20 MHz), setup and hold | met | met at every corner | sign-off slack, `pass16` |
| Port registers against the mean clock arrival | 0.5 ns | within it at every corner (0.274 ns) | sign-off clocks, `pass16` |
| Clock pin slew at tt | 150 ps | 127 ps | sign-off clocks, `pass16` |
| Slew at ss | 0.5 ns | none over (worst 0.477 ns at a bank address pin), none at tt or ff | sign-off electrical, `pass16` |
| Static IR drop | 3% per rail | passes (0.17%, 3.07 mV) | sign-off ir, `pass16` |
| Power at the workload | (no limit) | 133.5 mW | sign-off power, `pass16` |
| DRC, LVS, antennas, routing | clean | DRC, LVS 10 of 10, routing and `check_antennas` clean | sign-off, `pass16` |
| Antenna ratios in the GDS (technology LEF, li1 to met5) | no net over | none over (1,744 diodes, 61 nets split by a buffer) | `make check-antenna-gds`, `pass16` |
| Register names against the RTL | every register matched | every register matched | sign-off rtl, `pass16` |
| Cell area | (none; release 1.0 488,260 um2) | 453,334 um2 | sign-off placement, `pass16` |
| Outline | frozen 3,667.58 x 1,833.79 um | as frozen, 48.02% at the floorplan, 50.85% after routing | `make check-utilization`, `pass16` |
| Clock tree (floorplan, Clocking) | `clk` skew 1.0 ns, banks ahead of their capture flops | `clk` skew 0.70 ns (4.09 to 4.79 ns at ss); banks ahead by at least 0.167 ns | `make check-clock-tree`, `pass16` |
| Clock-tree nets | 0.5 ns at ss | 876 tree nets, worst 0.376 ns at ss on the placement estimate | `make check-clock-nets`, `pass16` |
| Scan chains | 8, equal within one flop | 584 x 7, 583 x 1, all shift | `make check-scan`, `pass16` |
| Four-state reset run | no control output unknown | none unknown, from each of 16 power-up states of the reset synchronizer | `make check-xprop`, `pass16` |
| Hand-off views | each checked | LEF, GDS and both timing models pass their checks; models within 2 ps of flat timing at ss and 1 ps at ff | `make handoff`, `pass16` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +4.855 ns | `make sta-ihp`, `pass16` |
| IHP reference hold at fast_1p32V_m40C | reported | -0.242 ns (no hold repair before placement) | `make sta-ihp`, `pass16` |
| IHP netlist runs the testbench | every run passes | all 24 gate-level items on the netlist | sign-off gatesim on the IHP level, `pass16` |

Figures in bold miss their limit; `signoff/pending` holds each with its cause.

## RTL freeze

The RTL was frozen at commit `0cfa3d4`, and later RTL changes need a reason
from a report, a review or a failing test. Two changes have been made since.
The pixel writer's hold decision now comes from the fetch's registers (review
R12): the whole sign-off run `pass3` missed setup by 2.742 ns on that path,
about 40 cells from `u_line_writer.line_count` to `input_data`. The core
reset synchronizer holds the bank stop while the internal reset is asserted
(release 1.3): after a pulse of `rst_n` seen at a single edge the stop was
released at edge 4, so the banks sampled inputs at edge 5 that the reset's
clear was still moving, on a path that static timing does not bound. An
assertion in the synchronizer fails the `core_reset` run on the old
synchronizer and passes on the new one. Coverage is part of CI and stands at
100% of lines and 431 of 432 branches.

The outline was fixed at freeze, and the floorplan takes it as given, so
utilization now follows the netlist:

| | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Die | 3,667.58 | 1,833.79 | 6,725,571.5 |
| Core | 3,647.34 | 1,811.52 | 6,607,229.4 |

Utilization at the floorplan is 48.02% in run `pass12` (instances, banks and
taps over the core; `make check-utilization`).

## Closed and open

Closed in release 1.4 (runs `relG`, `pass14`, `pass15`, `pass16`, `eco1-t14`
and `eco1-r14`, records `runs/20_pass14.rst` and `runs/21_pass16.rst`):

- Antenna ratios in the GDS. `make check-antenna-gds` (in `make check-own`)
  measures them on the final GDS with the cells' and banks' layouts, level by
  level, so that a driver or diode counts only from the metal that joins it,
  and names each net over its limit from the database. Its own test of five
  small layouts (`make check-antenna-gds-test`, a CI step) fails the two that
  are over. On release 1.3's layout (run `relG`) it finds 38 nets over;
  worst `net25316` to `u_desc_queue.pending_desc[8]/D`, met3 11,961 against
  5,938 with 11 diodes. Cause: the kit's cell LEF gives `diode_2`'s pin an
  `ANTENNAGATEAREA` of 0.4347, which `check_antennas` adds to the gate area
  under the net (it reported 384.93 on that net, 1,901.8 um2 of side area over
  0.159 + 11 x 0.4347), so each diode that the repair placed lowered the
  ratio it saw, while on the wafer a diode only raises the limit. The flow
  reads a run-time copy of the cell LEF without that gate area
  (`flow/scripts/platform.tcl`), and sign-off, which reads the flow's
  database, then sees the same ratios as the GDS. Detailed routing takes up
  to five rounds of antenna repair. The ECO stage takes the diodes off a net
  that has more than 20 of them, more than the LEF's table reaches
  (22.5 um2) or six or more and a slew over the limit, and puts a `buf_8`
  beside its first gate. Run `pass16`: 61 nets split, 1,744 diodes left
  (2,197 in run `relG`), no net over on any level from li1 to met5, and
  sign-off's antenna check passes.
- Slew after the antenna repair: run `pass14` ended in SIGNOFF FAIL with 9
  pins over 0.5 ns at ss (worst `_64955_/Y`, an `o21ai_0`, 0.555 ns), on
  nets that the ECO stage had judged on estimates after its own changes. A
  second ECO round (`6_4_eco2`) on the first round's extraction upsizes the
  drivers and puts repeaters on the long wires into the new buffers: no pin
  over in runs `pass15` and `pass16`.
- Engineering change 1 on the repaired block: the change's layout ECO, with
  its patch and scripts unchanged, passed `check_antennas` after three rounds
  (49 pins, then 1, then none; 50 diodes), and its GDS passes `make
  check-antenna-gds`. Its sign-off configuration was planned again from that
  trial (`make eco1-plan`), and `make eco1-removals` (in `make eco1-checks`)
  shows that each of the 361 cells that it lists as removed is one that the
  change leaves without loads. Sign-off: SIGNOFF PASS under
  `curacao_dfc-eco1` (run `eco1-r14`).

Closed in release 1.3 (runs `pass12` and `eco1-r13`, commit `ddc26fa`):

- Core reset: the bank stop is held while the internal core reset is
  asserted, so after a pulse of `rst_n` seen at a single edge the stop and
  the reset are released together at edge 5, and no bank samples an input
  that the reset's clear is still moving. Before, the stop was released at
  edge 4 and the banks sampled at edge 5 on a path that static timing does
  not bound. The assertion that checks it failed the `core_reset` run on the
  old synchronizer (run `t22-before`) and passes on both levels, and on the
  change's copy, in runs `pass12` and `eco1-r13`.
- Documents: the interface and specification now say what the block does at
  ten places that they left open or stated otherwise (ready after the core
  reset's release, the order of the status codes, `clk` stopped while the
  ring runs, the end of the writer hold, selection after a line completes,
  busy after a run cut short, the descriptor age that the sustained rate
  needs, `STATUS[1]` after a transfer, the beat count at the core reset, and
  `0x02` just after the release).
- ECO stage slew margin: the ECO sizes and places repeaters to 0.49 ns and
  judges the result at 0.5 ns, since its changed cells are legalised and
  rerouted after they are judged. Run `pass11` ended with one net 1 ps over
  the limit; run `pass12` has none.
- Engineering change 1 on the new block: the layout ECO runs a mending pass
  of its sizing stage after the antenna diodes, and the antenna stage again.
  Trial `eco1-t13` without it had 10 pins over the slew limit on two nets
  (worst 0.591 ns); run `eco1-r13` has none.

Closed in release 1.2 (run `eco1-rel`, commit `3a43ddd`):

- Engineering change 1, the near-tie `MARGIN` register: function on both
  levels, and the ECO on release 1.1's routed block signs off (SIGNOFF PASS
  under `curacao_dfc-eco1`, 1,738 cells added, 449 removed, none moved or
  resized, 3,558 nets rerouted). Trial `r6`'s misses (400 slew pins, setup
  -1.054 ns, 7 clock pins over 150 ps) are gone: the changed nets get a
  plain global route, the new logic is sized on the extracted route, and the
  `MARGIN` flops hang under a clock buffer of their own.

Closed in release 1.1, each with its figure in run `pass10` against release
1.0 (run `pass7`):

- Slew: no pin over 0.5 ns at any corner (50 at ss and 1 at tt in release
  1.0, worst 0.785 ns). The classes and their fixes follow.
- Sign-off target: `make signoff` creates `build/signoff`, and runs both
  levels and the own checks whatever the first verdict. On a clean checkout
  of release 1.0 it stopped at its first `tee`.
- Scan-out wires: the chains end at the band's south edge on the side facing
  their pins, every port has a buffer at its pin, and each north and south
  port a second one at its gap's mouth. Longest net on a `scan_out` path
  1,396 -> 491 um.
- Clock tree: the tree builder's delay-cell net of 2.4 mm is split by
  `clkbuf_16` cells (0.735 ns at sign-off -> no tree pin over the limit),
  with `clk` skew 0.70 -> 0.50 ns and a check of every tree net in `make check-own`.
- Write-bus nets round the banks: at global route, nets whose route runs over
  1.3 times their pins' span get a 50% and then 40% slew margin, and every
  other net 15%. Cells resized there 10,169 -> 4,113, cell area 488,260 ->
  453,026 um2 (run `pass5` had 434,135), global route 31 -> 12.8 min.
- ECO stage: it sizes drivers on the extracted block and puts repeaters on
  the routed detour. Its check keeps it now (104 -> 0 pins over the limit,
  setup -0.012 -> +0.145 ns); in release 1.0 it was rejected.
- IHP level: a database of the synthesized netlist lets gatesim, equiv, rtl,
  structure and crossings judge the reference (run `ihp-level`).
- Placement along the data flow was tried and is not adopted (run
  `flow_trial`: placed wirelength +54%, global routing did not converge).

Open:

- The antenna repair leans on diodes: 3,540 at global route and 1,744 in
  the final database of run `pass16`, with 61 nets split by a buffer. Jumpers
  to a higher metal (316 on 285 nets at global route) are the router's own; met5 is kept for the grid, so a met4 net cannot hop.
- The GDS antenna measurement does not measure via cuts.
- The layout ECO of engineering change 1 counts an antenna diode's pin as a
  load when it looks for dead logic, so a cell whose only load left is a
  diode stays: `_42600_`, `wire24396` and `wire25918` in run `eco1-r14`,
  and the four cells ahead of `wire20417`'s diode in release 1.3's change.
  No check fails on them (record `runs/21_pass16.rst`).
- The hand-off views (`make handoff`) are made from the base block's final
  database and GDS. The changed block has the same outline, pins and grid,
  but no target writes or checks its abstract and timing models; its GDS is
  `build/eco1/layout/6_eco1.gds`.
- Cell area is 4.4% over run `pass5`'s, from the margins at global route. No
  area recovery after repair was tried.
- `clk`'s skew in the own check is 0.70 ns in run `pass16` (0.50 ns in
  release 1.1, limit 1.0 ns), and hold at ff +0.061 ns (+0.087 ns); the
  tree was not compared branch by branch with release 1.1's.
- The path from the core reset's clear to the bank inputs is still not timed
  (OpenSTA leaves the clear arcs out by default). The banks are deselected
  while it settles, and no check bounds it otherwise.
- The `scan_in` wires got longer with the chain order of release 1.1
  (longest 1,208 um, under the slew limit); chains that start and end at the
  south edge would shorten both ends.
- Engineering change 1 costs worst setup and hold on the block it is made
  on: +0.113 -> +0.104 ns of setup and +0.061 -> +0.043 ns of hold in release
  1.4 (+0.126 -> +0.111 ns and +0.064 -> +0.045 ns in release 1.3). The `MARGIN` flops hang earlier than any old register, behind
  one clock buffer under their gate, and sign-off's `clk` skew figure is
  0.77 ns on the changed block (0.70 ns on the base block).
- The layout ECO's slew closure rests on a few long nets from the isolation
  buffers to the buffers among the base block's loads, where no filler lets
  a driver grow; its mending pass after the antenna stage placed 2 repeaters
  in trial `eco1-t14`.
- The IHP level has no floorplan, supply nets or routing, so its layout and
  timing checks stay on `tool:` rows with the lines that sign-off printed;
  the stand-ins are `make sta-ihp` and `make early`. Its hold at the fast
  corner is -0.242 ns without any hold repair.

## Release 1.4: the antenna repair in the delivered block

Release 1.4 is commit `8cc9aa3`. It keeps release 1.3's sources and the
change's patch and scripts, and lays the block out with the flow of
`397cad1`, which repairs the antenna ratios that the GDS shows (section
Closed and open). The base block was laid out once from its sources, and
engineering change 1 was made on its routed database.

Base block, `make signoff` (run `pass16`, record `runs/21_pass16.rst`):

    SIGNOFF PASS curacao_dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN curacao_dfc_ihp (not signed off): 13 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, rebuilt, levels, faults

Every own check of `make check-own` passes, the GDS antenna measurement among
them, and so does `make handoff`, whose GDS is that measured GDS.

Engineering change 1 on the base block (run `eco1-r14`):

    SIGNOFF PASS curacao_dfc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Trial `eco1-t14` is `make eco1-layout eco1-gds eco1-compare eco1-picture`
on run `pass16`'s final database. `make eco1-plan` wrote the configuration
of `8cc9aa3` from sign-off's frozen figures of that trial, and run
`eco1-r14` is `make eco1-signoff ECO1_RECORD=1` on the trial's database.
Against run `pass16`'s final database sign-off counts **1,536 cells added,
361 removed, 0 resized, 0 moved, and 3,188 nets rerouted**, and the frozen
check passes every item. `make eco1-checks` passes on the change's database
and GDS: scan shift through the chains of 586 flops (585 in one), the clock
tree (`clk` skew 0.70 ns), 878 clock-tree nets (worst 0.376 ns), the antenna
ratios on li1 to met5, and the removals. The record
(`runs/21_pass16.rst`) says why the counts differ from release 1.3's
(1,538 and 357). The picture is `runs/eco1_r14.png`, with the change's cells
highlighted. At `ff66e48`, `make eco1-signoff` without recording passes
again with `record` 18 of 18 (SIGNOFF PASS, 30 checks), and `make eco1`
passes the change's function checks (bench, coverage, mutants, its three
faults) and its IHP reference's (bench, coverage, gatesim, mutants).

| Figure | Release 1.3 base (`pass12`) | Release 1.4 base (`pass16`) | Release 1.3 with the change (`eco1-r13`) | Release 1.4 with the change (`eco1-r14`) |
|---|---|---|---|---|
| Sign-off verdict (sky130) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Nets over the side-area ratio in the GDS | 38 (run `relG`) | 0 | not measured | 0 |
| Setup at ss (func) | +0.126 ns | +0.113 ns | +0.111 ns | +0.104 ns |
| Hold, worst corner (func) | +0.064 ns | +0.061 ns | +0.045 ns | +0.043 ns |
| Pins over the slew limit at ss, tt, ff | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| `clk` skew (own check) | 0.70 ns | 0.70 ns | 0.70 ns | 0.70 ns |
| Power at the workload | 133.54 mW | 133.54 mW | 133.63 mW | 133.63 mW |
| Cell area | 453,396 um2 | 453,334 um2 | 465,426 um2 | 465,421 um2 |
| Wire length | 2,885,382 um | 2,887,802 um | 3,022,612 um | 3,027,025 um |
| Antenna diodes | not counted | 1,744 | not counted | 1,794 |
| Cells added, removed by the change | | | 1,538, 357 | 1,536, 361 |
| Descriptor-to-result latency | 94 cycles | 94 cycles | 95 cycles | 95 cycles |

`signoff/pending` is unchanged: the IHP level's `tool:` rows and `ihp_hold`.
Every `tool:` row was run again in run `pass16` (`signoff` 1.6d) and failed
with the line that it quotes. The changed block's configuration has no
pending row.

## Release 1.3: the bank stop held through the core reset

Release 1.3 is commit `ddc26fa`, replaced by release 1.4: its GDS has 38
nets over the technology LEF's side-area ratio (run `relG`), which sign-off's
antenna check of that time did not see. It changes one module, the core reset
synchronizer, so that the bank stop stays active while the internal core
reset is asserted (Curacao-DFC specification, Clocks, resets and modes), and
it brings the interface and specification into line with the block at ten
places. The base block was laid out again from its sources, and
engineering change 1 was made again on its routed database.

Base block, `make signoff` (run `pass12`, record `runs/19_pass12.rst`):

    SIGNOFF PASS curacao_dfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN curacao_dfc_ihp (not signed off): 12 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, rebuilt, levels, faults, record

The own checks and `make handoff` pass. The first run, `pass11`, failed
sign-off's electrical check with one net 1 ps over the slew limit after the
flow's ECO; the ECO now sizes to 0.49 ns and run `pass12` redid the ECO,
final and GDS stages on `pass11`'s build.

Engineering change 1 on the new base block:

    SIGNOFF PASS curacao_dfc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Run `eco1-r13` is `make eco1-signoff ECO1_RECORD=1` on `ddc26fa`, on the
database of trial `eco1-m13`. That trial is `make eco1-all` at `8eb4ef7` on
run `pass12`'s final database (trial `eco1-t13`), then the mending steps that
`make eco1-layout` runs from `c2691de` on (a sizing pass after the antenna
diodes, and the antenna stage again), run by hand with the Makefile's
commands on `eco1-t13`'s database, then `make eco1-gds eco1-compare
eco1-picture eco1-checks eco1-signoff` at `c2691de` and `make eco1-plan`,
which wrote the configuration of `ddc26fa`. Trial `eco1-t13` had failed
sign-off's electrical check with 10 pins on two nets, both after the
stage's last check: 0.591 ns behind the last sizing pass's own repeater, and
0.555 ns on a net lengthened by the full reroute that its antenna diode
takes. The mending pass gave each net a `buf_12` repeater. Against run
`pass12`'s final database sign-off counts **1,538 cells added, 357 removed,
0 resized, 0 moved, and 3,194 nets rerouted**, and the frozen check passes
every item. The function checks of the patched copy and its IHP reference
passed in trial `eco1-t13` (bench, coverage, mutants and the change's three
faults; IHP gatesim). The picture is `runs/eco1_r13.png`, and the runs are
recorded in `runs/19_pass12.rst`.

| Figure | Release 1.1 (`pass10`) | Release 1.3 base (`pass12`) | Release 1.2 (`eco1-rel`) | Release 1.3 with the change (`eco1-r13`) |
|---|---|---|---|---|
| Sign-off verdict (sky130) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at ss (func) | +0.145 ns | +0.126 ns | +0.114 ns | +0.111 ns |
| Hold, worst corner (func) | +0.087 ns | +0.064 ns | +0.091 ns | +0.045 ns |
| Pins over the slew limit at ss, tt, ff | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| `clk` skew (own check) | 0.50 ns | 0.70 ns | 0.68 ns | 0.70 ns |
| Power at the workload | 133.93 mW | 133.54 mW | 134.04 mW | 133.63 mW |
| Cell area | 453,026 um2 | 453,396 um2 | 466,052 um2 | 465,426 um2 |
| Wire length | 2,899,333 um | 2,885,382 um | 3,044,617 um | 3,022,612 um |
| Cells added, removed by the change | | | 1,738, 449 | 1,538, 357 |
| Descriptor-to-result latency | 94 cycles | 94 cycles | 95 cycles | 95 cycles |

The rows still in `signoff/pending` are release 1.1's, unchanged: the IHP
level's `tool:` rows and `ihp_hold` (-0.242 ns at the fast corner on the
synthesized netlist, run `pass11`). Every `tool:` row was run again in run
`pass12` (`signoff` 1.6d) and failed with the same lines as before but for
three counts of the new netlist (overlaps, supply pins, open nets), which the
rows now quote. The
changed block's configuration has no pending row.

## Release 1.2: engineering change 1

Release 1.2 is commit `3a43ddd`. Its ECO on release 1.1's routed database
**signs off**: run `eco1-rel` ends in

    SIGNOFF PASS curacao_dfc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Run `eco1-rel` is `make eco1-all THREADS=8 ECO1_THREADS=8 ECO1_RECORD=1` on
a clone of `3a43ddd` (function, IHP reference, netlist change, layout ECO,
GDS, comparison, picture, own checks and sign-off). Its start, release 1.1's
final database, was built in the same clone from a clean checkout of
`a356eb6`, whose flow files are those of release 1.1 (run `rel11-build`), so
no stage of the flow was redone. Run `eco1-clean`, the same command on a
fresh clone of `3a43ddd` with an empty build, built release 1.1 from its
sources and then the ECO, and ended in the same verdict with every figure
equal but the RTL simulation's time. In run `eco1-rel`'s clone, `make
signoff` on `3a43ddd` redid no stage and gave SIGNOFF PASS on `curacao_dfc`
with 30 checks and release 1.1's figures (setup +0.145 ns, hold +0.087 ns),
SIGNOFF OPEN with 13 checks on the IHP level, and `check-own` passed (run
`rel12-signoff`): release 1.1 still builds and signs off from the release
commit. `record` is not applicable because the run
wrote sign-off's figures: its 16 `curacao_dfc-eco1` rows are now in
`runs/signoff.csv`. The record is `runs/17_eco1_layout.rst`, and the picture
with the ECO's cells marked is `runs/eco1_rel.png`.

Sign-off's frozen figures against release 1.1's final database: **1,738 cells
added, 449 removed, 0 resized, 0 moved, and 3,558 nets rerouted**. The
frozen check passes every item (placement, clock tree, pins, pin order,
outline, met5, via4, listed), and the goals equal the figures of trial `s16`.

| Figure | Release 1.1 (`pass10`) | Release 1.2 (`eco1-rel`) |
|---|---|---|
| Sign-off verdict (sky130) | SIGNOFF PASS, `curacao_dfc` | SIGNOFF PASS, `curacao_dfc-eco1` |
| Setup at ss (func) | +0.145 ns | +0.114 ns (`node_word[26]` to a tree bank's address, a path of release 1.1) |
| Hold, worst corner (func) | +0.087 ns | +0.091 ns |
| Pins over the slew limit at ss, tt, ff | 0, 0, 0 | 0, 0, 0 |
| Worst slew at ss | 0.489 ns (a bank address pin) | 0.489 ns (the same pin) |
| Clock pin slew at tt | 126 ps | 126 ps |
| `clk` skew (own check) | 0.50 ns | 0.68 ns |
| Power at the workload | 133.93 mW | 134.04 mW |
| Static IR drop | 0.24% | 0.24% |
| Cell area | 453,026 um2 | 466,052 um2 |
| Wire length | 2,899,333 um | 3,044,617 um |
| Descriptor-to-result latency | 94 cycles | 95 cycles |

The rows still pending are release 1.1's, unchanged: the IHP level's
`tool:` rows (placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions, since the reference is synthesis only) and `ihp_hold` (-0.242 ns
on release 1.1's IHP netlist without hold repair; -0.553 ns on the patched
one, run `eco1-rel`). Sign-off was run again on the IHP level of release 1.1
(run `ihp-retry`, commit `6e0db9c`, `signoff` 1.6d): every `tool:` row
failed with the same line as before. The ECO's configuration has no pending
row.

The change adds the locked register `MARGIN` (`0x0003`) and sets the tie flag
when another class sum lies within `MARGIN` of the greatest. Release 1.1's
sources stay as they are: the change is the patch `eco/curacao_dfc_eco1.patch`,
which `make eco1-src` applies to a copy in `build/eco1/src`, and the layout is
changed by an ECO on release 1.1's routed database (`make eco1-all`: function,
IHP reference, netlist change, placement in the filler, route of the changed
nets, antenna diodes, GDS, own checks and sign-off under
`eco/curacao_dfc_eco1_layout.toml`, configuration `curacao_dfc-eco1`).

- Function (run `eco1-final` on the patch of `cac2059`, record
  `runs/16_eco1_function.rst`): the flag is taken one cycle after the
  argmax, since beside it the compare missed the cycle by 5.8 ns on the
  placed block, so the latency is 95 cycles (limit 96). Bench, coverage
  (1,064 of 1,064 lines, 433 of 434 branches), mutants (28 of 30, 19 of 20)
  and the change's three faults pass; the IHP reference meets 12.5 ns with
  +4.803 ns and passes gatesim.
- Layout (run `eco1-rel`, commit `3a43ddd`): the netlist change (742 cells
  of the change, 17 registers), placed in the filler next to its fanin with
  no cell of release 1.1 moved or resized; 16 new scan flops spliced into
  the chains (586/585, `make eco1-checks`); the `MARGIN` gate on the net
  that clocks an old gate, with a `clkbuf_16` under it, and the `win_q`
  flops on the nearest leaf; only the changed nets routed (2,284), then
  sized in three passes on the extracted route (116 cells upsized, 77
  repeaters), and 49 antenna diodes. The layout ECO takes about 15 minutes
  at 8 threads, and sign-off 14.
- The trials that led there, and what each one's misses came from, are in
  the record: incremental routing with neighbours (trial `r6`: 400 slew
  pins, setup -1.054 ns), held wiring (dropped), the plain route of the
  changed nets (`s9`), the clock buffer under the gate (`s12`), and the
  sizing passes (`s14` to `s16`).

## Release 1.1

Release 1.1 is commit `0c2bf07`. Its clean `make signoff` (run `pass10`, a
clean clone beside a link to the locked limits, every stage from the
Makefile) gave SIGNOFF PASS on the sky130 level and SIGNOFF OPEN with
13 checks passing on the IHP level, with the figures in the table below and
in `runs/18_pass10.rst`. The
first closing run, `pass8` on `d0abade`, ended with one write-bus pin 3 ps
over the slew limit after the ECO, and run `pass9` (the ECO sizing for
0.48 ns) with two; the larger margin for those nets at global route closed
it.

| Figure | Release 1.0 (`pass7`) | Release 1.1 (`pass10`) |
|---|---|---|
| Sign-off verdict (sky130) | SIGNOFF OPEN (electrical) | SIGNOFF PASS |
| Pins over the slew limit at ss, at tt | 50, 1 | 0, 0 |
| Worst slew at ss | 0.785 ns (`scan_out[7]`) | 0.489 ns (a bank address pin) |
| Setup at ss, hold | +0.136, +0.057 ns | +0.145, +0.087 ns |
| Cell area | 488,260 um2 | 453,026 um2 |
| Buffers in the final database | 10,390 | 9,317 |
| Cells resized by the global-route repair | 10,169 | 4,113 |
| Global route | 31 min | 12.8 min |
| Longest net on a `scan_out` path | 1,396 um | 491 um |
| `clk` skew (own check) | 0.70 ns | 0.50 ns |
| ECO | rejected (50 -> 79 pins) | kept (104 -> 0 pins) |
| IHP checks passing | 7 | 13 |

The rows still in `signoff/pending`:

| Row | Reason |
|---|---|
| `curacao_dfc_ihp:` placement, macros (inside, overlap, supply), grid (nets, pins), routing (opens, rules), antenna | `tool:` the level's database is the unplaced synthesized netlist, with no core area, supply nets or routes |
| `curacao_dfc_ihp:` power, ir, corners (run), parasitics, slack, clocks, electrical, sdc, constrained, exceptions | `tool:` the timing checks stop at extraction of the unplaced netlist (`RCX-0081`, no die area) |
| `curacao_dfc_ihp:` drc, lvs | `tool:` the configuration has no GDS, since the reference is synthesis only |
| `ihp_hold` | -0.242 ns at fast_1p32V_m40C on the synthesized netlist, which has ideal clocks and no hold repair |

## Release 1.0

Release 1.0 is commit `6282717`. It holds the RTL and testbench of
Curacao-DFC, the constraints of both kits and modes, the sky130hd flow from
synthesis to GDS with its ECO and hand-off views, the IHP SG13G2 reference
synthesis, the sign-off configuration and the project's own checks. Its
`make signoff` (run `pass7`) gave SIGNOFF OPEN on both levels, with 50 pins
over the slew limit at ss and one at tt on the sky130 level, and its figures
are in `runs/11_pass7.rst`. That run was not clean: its clone already held
`build/signoff` from the runs that recorded the figures, and on a clean
checkout of release 1.0 `make signoff` builds the block and then stops at its
first `tee`, because nothing creates that folder. Release 1.1 fixes the
target.

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
beside the flow through placement, the GDS antenna measurement's own test,
then the floorplan check, the IHP timing script and `signoff run --early` on
both levels, and ends with a line
`ci: N passed, N failed`. CI places without timing-driven net weights
(`PLACE_TIMING_DRIVEN=0`), which only the full flow needs: global placement
then takes one minute instead of ten. On a clean clone of commit `0c2bf07`
(release 1.1) with `THREADS=4` and an empty `HOME`, on a machine that was
also running sign-off, `.ci/run` passed 6 of 6 steps in 13 minutes 29
seconds. On a clean clone of `15255ed` (release 1.2 with its release note),
at the default 8 threads and with an empty `HOME`, beside two sign-off runs,
it passed 6 of 6 in 6 minutes 19 seconds. On a clean clone of `24143dc`
(release 1.3's base block and its record) with an empty `HOME`, beside one
sign-off run, it passed 6 of 6 in 10 minutes 36 seconds, and on a clean clone
of `52a5e67` (release 1.3 recorded), beside an 8-thread ECO run, in 12
minutes 3 seconds. On a clean clone of `04cb48f` (the antenna measurement's
test added) with `THREADS=4` and an empty `HOME`, beside an 8-thread flow run
and an antenna measurement, it passed 7 of 7 in 20 minutes 45 seconds.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
floorplan, power grid, placement with scan, clock trees, global and detailed
routing, the ECO on extracted parasitics and its check, filler and
streaming), runs the sign-off command on both levels and then the own checks
(`make check-own`: scan shift through every chain, four-state reset
simulation, outline, clock tree, clock-tree nets, targets, antenna ratios on
the GDS). In run `pass16`
at 8 threads the flow took 69 minutes; sign-off then took 28 minutes on the
sky130 level and 4 on the IHP level, and the own checks 12, beside an
8-thread ECO run. `make handoff` writes the integration views under
`build/curacao_dfc/handoff/` and checks each one (see the integration notes).
`make ring-chain` runs four blocks on one ring at RTL. `make eco1-all` runs
engineering change 1 on the base block's final database: function, IHP
reference, layout (`make eco1-layout`, 47 minutes to the compared GDS in
trial `eco1-t14`), picture, own checks (`make eco1-checks`: scan shift,
clock tree, clock-tree nets, GDS antenna ratios and `make eco1-removals`)
and sign-off (29 minutes in run `eco1-r14`). After a new base block, `make
eco1-plan` writes the change's sign-off configuration from a trial's
comparison and frozen figures. `make compare-parasitics` times the worst
routed paths on the extraction and on both estimates.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `eco`, `final`, `gds`, `synth-ihp`, `sta-ihp`,
`check-floorplan`, `early` and `clean`. Every stage writes its database and
reports under `build/curacao_dfc/` (IHP: `build/curacao_dfc_ihp/`) and is
redone only when the content of its inputs changes. `THREADS` pins the thread
count (default 8); runs repeat exactly only at the same count.

Tools the project needs, all installed on the build machine:

- `signoff` 1.6d, the sign-off command: only its SIGNOFF PASS signs the block
  off
- Yosys 0.69 with `read_slang`, OpenROAD 26Q2 with OpenSTA and OpenRCX,
  Verilator 5.046, Icarus Verilog 13, KLayout 0.30
- Python 3.11 and GNU make
- the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
  ihp-sg13g2, under `$PDK_ROOT`; the OpenROAD flow's sky130hd technology file
  for streaming, under `$FLOW_HOME`

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, review table, integration notes |
| `rtl/` | RTL, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/`, `tests/` | testbench, vector generator and generated vectors |
| `model/` | Python reference model and its self-test |
| `constraints/` | SDC by kit and mode |
| `flow/scripts/` | synthesis, platform copies, floorplan, power grid, scan, placement, clock trees, routing, ECO, final, streaming, pictures |
| `flow/checks/` | the own sign-off checks |
| `flow/trials/` | scripts of placement trials that the flow does not use (regions, buffer pairs at the gaps) |
| `eco/` | engineering change 1: the patch on a copy of the sources, its faults, the netlist change, the layout ECO's scripts and its sign-off configuration |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and the records of runs that decided something |
