# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Routed block](runs/final_pass8.png)

The picture shows run `pass8`, the release run of version 1.1 (commit
`d0abade`): ten banks in two rows of five, the line-buffer pairs in columns 0
to 3, the tree banks in column 4, and the logic in the band between the rows.

## Targets and results

Release 1.1 is **not signed off**. Its clean run `pass8` ends in **SIGNOFF
OPEN** on the sky130 level: 29 of sign-off's checks pass, among them slack
(setup and hold in both modes at every corner), clocks, DRC, LVS, antennas,
routing, grid, IR drop, power, gate-level simulation, equivalence, rtl,
crossings, bench, coverage, mutants, lock and record. One stays open on its
pending row: one pin over the slew limit at ss, 0.503 ns against 0.5 ns. The
IHP level ends in SIGNOFF OPEN with 13 checks passing (among them gatesim, equiv, rtl, structure, crossings, bench, coverage and mutants), and the checks that need a layout stand
as rows that start with `tool:`, since the reference is synthesis only.

The block is flat, so sign-off's timing is its flat timing. Each figure below
names the run that made it (records in `runs/`). Run `pass8` is `make gds
synth-ihp` on a clean clone of `1478cad` beside a link to the locked limits,
then `make signoff` and `make handoff` on `d0abade` in the same clone, where
no stage was redone (`runs/12_pass8.rst`). Its figures are those of commit
`d0abade`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles | sign-off bench, `pass8` |
| Blobs dropped at that rate | 0 | 0 | sign-off bench, `pass8` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | sign-off bench, `pass8` |
| Mutants caught (sky130 level) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, `pass8` |
| Mutants caught (IHP level) | 85% | 27 of 30, 19 of 20 | sign-off mutants on the IHP level, `pass8` |
| Coverage | 90% of lines and branches | 100% of lines, 429 of 430 branches | sign-off coverage, `pass8` |
| Size | about 36,000 cells | 39,440 cells from synthesis | sign-off size, `pass8` |
| Core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns met | +0.102 ns | sign-off slack, `pass8` |
| Hold, worst over the corners (func) | met | +0.087 ns | sign-off slack, `pass8` |
| Scan shift (20 MHz), setup and hold | met | met at every corner | sign-off slack, `pass8` |
| Port registers against the mean clock arrival | 0.5 ns | within it at every corner | sign-off clocks, `pass8` |
| Clock pin slew at tt | 150 ps | within it | sign-off clocks, `pass8` |
| Slew at ss | 0.5 ns | **1 pin over** (0.503 ns at `wire24511/A`), none at tt | sign-off electrical, `pass8` |
| Static IR drop | 3% per rail | passes (0.25%, 4.45 mV) | sign-off ir, `pass8` |
| Power at the workload | (no limit) | 133.9 mW | sign-off power, `pass8` |
| DRC, LVS, antennas, routing | clean | clean; LVS 10 of 10, antennas and routing clean | sign-off, `pass8` |
| Register names against the RTL | every register matched | every register matched | sign-off rtl, `pass8` |
| Cell area | (none; release 1.0 488,260 um2) | 449,484 um2 | sign-off size, `pass8` |
| Outline | frozen 3,667.58 x 1,833.79 um | as frozen, 48.01% at the floorplan, 50.79% after routing | `make check-utilization`, `pass8` |
| Clock tree (floorplan, Clocking) | `clk` skew 1.0 ns, banks ahead of their capture flops | `clk` skew 0.51 ns (4.18 to 4.69 ns at ss); banks ahead by at least 0.229 ns | `make check-clock-tree`, `pass8` |
| Clock-tree nets | 0.5 ns at ss | 880 tree nets, worst 0.413 ns at ss and 0.277 ns at tt on the placement estimate | `make check-clock-nets`, `pass8` |
| Scan chains | 8, equal within one flop | 584 x 7, 583 x 1, all shift | `make check-scan`, `pass8` |
| Four-state reset run | no control output unknown | none unknown, from each of 16 power-up states of the reset synchronizer | `make check-xprop`, `pass8` |
| Hand-off views | each checked | LEF, GDS and both timing models pass their checks; models within 4 ps of flat timing at ss | `make handoff`, `pass8` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +4.856 ns | `make sta-ihp`, `pass8` |
| IHP reference hold at fast_1p32V_m40C | reported | -0.242 ns (no hold repair before placement) | `make sta-ihp`, `pass8` |
| IHP netlist runs the testbench | every run passes | all 24 gate-level items on the netlist | sign-off gatesim on the IHP level, `pass8` |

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

Utilization at the floorplan is 48.01% in run `pass8` (instances, banks and
taps over the core; `make check-utilization`).

## Closed and open

Closed in release 1.1, each with its figure in run `pass8` against release
1.0 (run `pass7`):

- Sign-off target: `make signoff` creates `build/signoff`, and runs both
  levels and the own checks whatever the first verdict. On a clean checkout
  of release 1.0 it stopped at its first `tee`.
- Scan-out wires: the chains end at the band's south edge on the side facing
  their pins, every port has a buffer at its pin, and each north and south
  port a second one at its gap's mouth. Longest net on a `scan_out` path
  1,396 -> 498 um, and no port pin is over the slew limit (three were, worst
  0.785 ns).
- Clock tree: the tree builder's delay-cell net of 2.4 mm is split by
  `clkbuf_16` cells (0.735 ns at sign-off -> no tree pin over the limit),
  with `clk` skew 0.70 -> 0.51 ns and a check of every tree net in `make check-own`.
- Area and run time: the global-route slew repair keeps a 30% margin for the
  nets that detour round a bank and 15% for the rest. Cells resized there
  10,169 -> 3,767, cell area 488,260 -> 449,484 um2 (run `pass5` had
  434,135), global route 31 -> 12.8 min.
- ECO stage: it sizes drivers on the extracted block and puts repeaters on
  the routed detour. Its check keeps it now (82 -> 1 pin over the limit,
  setup +0.052 -> +0.102 ns); in release 1.0 it was rejected.
- IHP level: a database of the synthesized netlist lets gatesim, equiv, rtl,
  structure and crossings judge the reference (run `ihp-level`).
- Placement along the data flow was tried and is not adopted (run
  `flow_trial`: placed wirelength +54%, global routing did not converge).

Open:

- Slew: one pin over 0.5 ns at ss, `wire24511/A` at 0.503 ns, a write-bus
  repeater whose net runs round bank 0. It was under the limit before the
  ECO and went over when the ECO's incremental route moved neighbouring
  wires. Sizing for 0.48 ns in the ECO (run `pass9`, commit `1b2c35b`) left
  two such pins (0.50 and 0.53 ns) and was taken back. The write-bus nets now
  get a 50% and then 40% slew margin at global route (commit `442eb7d`, after
  release 1.1), and a clean run of it has not finished yet.
- The `scan_in` wires got longer with the new chain order (longest 1,205 um,
  under the slew limit); chains that start and end at the south edge would
  shorten both ends.
- Cell area is 3.5% over run `pass5`'s, from the 15% margin at global route.
- Engineering change 1 (the near-tie `MARGIN` register, for release 1.2):
  its function is a patch in `eco/` that `make eco1` applies to a copy of the
  sources and verifies on both levels (run `eco1-function`: bench, coverage,
  mutants and the change's three faults pass, IHP setup +4.854 ns at
  slow_1p08V_125C). The layout ECO on release 1.1's routed block, its scan
  splice and its sign-off configuration with the frozen items are not done.
- The IHP level has no floorplan, supply nets or routing, so its layout and
  timing checks stay on `tool:` rows with the lines that sign-off printed;
  the stand-ins are `make sta-ihp` and `make early`. Its hold at the fast
  corner is -0.242 ns without any hold repair.

## Release 1.1

Release 1.1 is commit `d0abade`. Its clean `make signoff` (run `pass8`, a
clean clone beside a link to the locked limits, every stage from the
Makefile) gave SIGNOFF OPEN on the sky130 level with electrical alone open,
and SIGNOFF OPEN with 13 checks passing on the IHP level. The figures above are that run's.

| Figure | Release 1.0 (`pass7`) | Release 1.1 (`pass8`) |
|---|---|---|
| Pins over the slew limit at ss, at tt | 50, 1 | 1, 0 |
| Worst slew at ss | 0.785 ns (`scan_out[7]`) | 0.503 ns (`wire24511/A`) |
| Setup at ss, hold | +0.136, +0.057 ns | +0.102, +0.087 ns |
| Cell area | 488,260 um2 | 449,484 um2 |
| Buffers in the final database | 10,390 | 9,225 |
| Cells resized by the global-route repair | 10,169 | 3,767 |
| Global route | 31 min | 12.8 min |
| Longest net on a `scan_out` path | 1,396 um | 498 um |
| Worst clock-tree pin slew at sign-off | 0.735 ns | none over 0.5 ns |
| ECO | rejected (50 -> 79 pins) | kept (82 -> 1 pin) |
| IHP checks passing | 7 | 13 |

The rows still in `signoff/pending`:

| Row | Reason |
|---|---|
| `curacao_dfc:electrical` | one pin at 0.503 ns at ss (above), with the three attempts that did not close it: a 30% margin on every net (`pass7`, 50 pins), no margin off the detours (`nomargin`, 51 after the ECO) and buffer pairs at the gaps (`crossings`, 80 pins at the global-route estimate) |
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
then takes one minute instead of ten. On a clean clone of commit `2774a06`
with `THREADS=4` and an empty `HOME`, on a machine that was also running a
place-and-route run, `.ci/run` passed 6 of 6 steps in 13 minutes 39 seconds.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
floorplan, power grid, placement with scan, clock trees, global and detailed
routing, the ECO on extracted parasitics and its check, filler and
streaming), runs the sign-off command on both levels and then the own checks
(`make check-own`: scan shift through every chain, four-state reset
simulation, outline, clock tree, clock-tree nets, targets). In run `pass8` at
8 threads the flow took 80 minutes, sign-off 37 and the own checks 9. `make handoff` writes the integration views under
`build/curacao_dfc/handoff/` and checks each one (see the integration notes).
`make ring-chain` runs four blocks on one ring at RTL. `make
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
| `eco/` | engineering change 1: the patch on a copy of the sources, its sign-off configuration and its faults |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and the records of runs that decided something |
