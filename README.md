# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Routed block](runs/final_pass10.png)

The picture shows run `pass10`, the release run of version 1.1 (commit
`0c2bf07`): ten banks in two rows of five, the line-buffer pairs in columns 0
to 3, the tree banks in column 4, and the logic in the band between the rows.

Release 1.2 (commit `3a43ddd`) is release 1.1's routed block with
engineering change 1, the near-tie `MARGIN` register, made as an ECO on the
routed database. Its sign-off under `curacao_dfc-eco1` gives **SIGNOFF
PASS** (run `eco1-rel`, section Release 1.2 below).

## Targets and results

The figures of this section are release 1.1's (run `pass10`); release 1.2
changes a few of them, as its section shows.

Release 1.1 is **signed off on the sky130 level**. Its clean run `pass10` ends
in **SIGNOFF PASS**: 30 of sign-off's checks pass, among them slack (setup
and hold in both modes at every corner), clocks, electrical, DRC, LVS,
antennas, routing, grid, IR drop, power, gate-level simulation, equivalence,
rtl, crossings, bench, coverage, mutants, lock and record. The IHP level ends
in SIGNOFF OPEN with 13 checks passing (among them gatesim, equiv, rtl,
structure, crossings, bench, coverage and mutants), and the checks that need a
layout stand as rows that start with `tool:`, since the reference is
synthesis only.

The block is flat, so sign-off's timing is its flat timing. Each figure below
names the run that made it (records in `runs/`). Run `pass10` is `make gds
synth-ihp` on a clean clone of `442eb7d` beside a link to the locked limits,
then `make signoff` and `make handoff` on `0c2bf07` in the same clone, where
no stage was redone (`runs/18_pass10.rst`). Its figures are those of commit
`0c2bf07`. The first closing run, `pass8` on `d0abade` (`runs/12_pass8.rst`),
ended in SIGNOFF OPEN with one pin 3 ps over the slew limit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles | sign-off bench, `pass10` |
| Blobs dropped at that rate | 0 | 0 | sign-off bench, `pass10` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | sign-off bench, `pass10` |
| Mutants caught (sky130 level) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, `pass10` |
| Mutants caught (IHP level) | 85% | 27 of 30, 19 of 20 | sign-off mutants on the IHP level, `pass10` |
| Coverage | 90% of lines and branches | 100% of lines, 429 of 430 branches | sign-off coverage, `pass10` |
| Size | about 36,000 cells | 39,440 cells from synthesis | sign-off size, `pass10` |
| Core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns met | +0.145 ns | sign-off slack, `pass10` |
| Hold, worst over the corners (func) | met | +0.087 ns | sign-off slack, `pass10` |
| Scan shift (20 MHz), setup and hold | met | met at every corner | sign-off slack, `pass10` |
| Port registers against the mean clock arrival | 0.5 ns | within it at every corner | sign-off clocks, `pass10` |
| Clock pin slew at tt | 150 ps | within it | sign-off clocks, `pass10` |
| Slew at ss | 0.5 ns | none over (worst 0.489 ns at a bank address pin), none at tt or ff | sign-off electrical, `pass10` |
| Static IR drop | 3% per rail | passes (0.24%, 4.41 mV) | sign-off ir, `pass10` |
| Power at the workload | (no limit) | 133.9 mW | sign-off power, `pass10` |
| DRC, LVS, antennas, routing | clean | clean; LVS 10 of 10, antennas and routing clean | sign-off, `pass10` |
| Register names against the RTL | every register matched | every register matched | sign-off rtl, `pass10` |
| Cell area | (none; release 1.0 488,260 um2) | 453,026 um2 | sign-off size, `pass10` |
| Outline | frozen 3,667.58 x 1,833.79 um | as frozen, 48.01% at the floorplan, 50.85% after routing | `make check-utilization`, `pass10` |
| Clock tree (floorplan, Clocking) | `clk` skew 1.0 ns, banks ahead of their capture flops | `clk` skew 0.50 ns (4.18 to 4.68 ns at ss); banks ahead by at least 0.229 ns | `make check-clock-tree`, `pass10` |
| Clock-tree nets | 0.5 ns at ss | 880 tree nets, worst 0.407 ns at ss and 0.273 ns at tt on the placement estimate | `make check-clock-nets`, `pass10` |
| Scan chains | 8, equal within one flop | 584 x 7, 583 x 1, all shift | `make check-scan`, `pass10` |
| Four-state reset run | no control output unknown | none unknown, from each of 16 power-up states of the reset synchronizer | `make check-xprop`, `pass10` |
| Hand-off views | each checked | LEF, GDS and both timing models pass their checks; models within 4 ps of flat timing at ss and 2 ps at ff | `make handoff`, `pass10` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +4.856 ns | `make sta-ihp`, `pass10` |
| IHP reference hold at fast_1p32V_m40C | reported | -0.242 ns (no hold repair before placement) | `make sta-ihp`, `pass10` |
| IHP netlist runs the testbench | every run passes | all 24 gate-level items on the netlist | sign-off gatesim on the IHP level, `pass10` |

Figures in bold miss their limit; `signoff/pending` holds each with its cause.

## RTL freeze

The RTL was frozen at commit `0cfa3d4`, and later RTL changes need a reason
from a report, a review or a failing test. The one change since is the pixel
writer's hold decision, which now comes from the fetch's registers (review
R12): the whole sign-off run `pass3` missed setup by 2.742 ns on that path,
about 40 cells from `u_line_writer.line_count` to `input_data`. Coverage is
part of CI and stands at 100% of lines and 429 of 430 branches.

The outline was fixed at freeze, and the floorplan takes it as given, so
utilization now follows the netlist:

| | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Die | 3,667.58 | 1,833.79 | 6,725,571.5 |
| Core | 3,647.34 | 1,811.52 | 6,607,229.4 |

Utilization at the floorplan is 48.01% in run `pass10` (instances, banks and
taps over the core; `make check-utilization`).

## Closed and open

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

- Cell area is 4.3% over run `pass5`'s, from the margins at global route. No
  area recovery after repair was tried.
- The routed block misses setup by 12 ps before the ECO, whose timing repair
  recovers it (+0.145 ns).
- The `scan_in` wires got longer with the new chain order (longest 1,208 um,
  under the slew limit); chains that start and end at the south edge would
  shorten both ends.
- The ECO of release 1.2 costs 31 ps of worst setup on release 1.1's own
  worst path (`node_word[26]` to a tree bank's address, +0.145 -> +0.114
  ns), which crosses one neighbour net that the router moved; and `clk`'s skew grows
  from 0.50 to 0.68 ns (limit 1.0 ns), since the `MARGIN` flops hang 180 ps
  earlier than any old register, behind one clock buffer under their gate
  (record `runs/17_eco1_layout.rst`, Not done).
- The IHP level has no floorplan, supply nets or routing, so its layout and
  timing checks stay on `tool:` rows with the lines that sign-off printed;
  the stand-ins are `make sta-ihp` and `make early`. Its hold at the fast
  corner is -0.242 ns without any hold repair.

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
13 checks passing on the IHP level. The figures above are that run's. The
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
beside the flow through placement, then the floorplan check, the IHP timing
script and `signoff run --early` on both levels, and ends with a line
`ci: N passed, N failed`. CI places without timing-driven net weights
(`PLACE_TIMING_DRIVEN=0`), which only the full flow needs: global placement
then takes one minute instead of ten. On a clean clone of commit `0c2bf07`
(release 1.1) with `THREADS=4` and an empty `HOME`, on a machine that was
also running sign-off, `.ci/run` passed 6 of 6 steps in 13 minutes 29
seconds. On a clean clone of `15255ed` (release 1.2 with its release note),
at the default 8 threads and with an empty `HOME`, beside two sign-off runs,
it passed 6 of 6 in 6 minutes 19 seconds.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
floorplan, power grid, placement with scan, clock trees, global and detailed
routing, the ECO on extracted parasitics and its check, filler and
streaming), runs the sign-off command on both levels and then the own checks
(`make check-own`: scan shift through every chain, four-state reset
simulation, outline, clock tree, clock-tree nets, targets). In run `pass10`
at 8 threads the flow took 74 minutes, sign-off 37 and the own checks 12. `make handoff` writes the integration views under
`build/curacao_dfc/handoff/` and checks each one (see the integration notes).
`make ring-chain` runs four blocks on one ring at RTL. `make eco1-all` runs
engineering change 1 on release 1.1's final database (see above). `make
compare-parasitics` times the worst routed paths on the extraction and on
both estimates.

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
