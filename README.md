# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Routed block](runs/final_pass7.png)

The picture shows run `pass7`, the release run (commit `6282717`): ten banks
in two rows of five, the line-buffer pairs in columns 0 to 3, the tree banks
in column 4, and the logic in the band between the rows.

## Targets and results

Release 1.0 is **not signed off**. Its run `pass7` ends in **SIGNOFF
OPEN**: 28 of sign-off's checks pass on the sky130 level, among them slack
(setup and hold in both modes at every corner), clocks, DRC, LVS, antennas,
routing, grid, IR drop, power, gate-level simulation, equivalence, rtl,
crossings, bench, coverage, mutants and record. One stays open on its pending
row: 50 pins over the slew limit at ss and one at tt. The IHP level ends in
SIGNOFF OPEN with 7 checks passing (design, size, bench, coverage, mutants,
goals, record) and every bench run passing on its netlist. Its layout checks
stand as rows that start with `tool:`, since the reference has no layout.

The block is flat, so sign-off's timing is its flat timing. Each figure below
names the run that made it (records in `runs/`). Run `pass7` is `make gds
synth-ihp` on a clean clone of `fe4f254`, then `make signoff` on `6282717`
in the same clone, where no stage was redone (`runs/11_pass7.rst`). Its
figures are those of commit `6282717`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles | sign-off bench, `pass7` |
| Blobs dropped at that rate | 0 | 0 | sign-off bench, `pass7` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | sign-off bench, `pass7` |
| Mutants caught (sky130 level) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, `pass7` |
| Mutants caught (IHP level) | 85% | 27 of 30, 19 of 20 | sign-off mutants on the IHP level, `pass7` |
| Coverage | 90% of lines and branches | 100% of lines, 429 of 430 branches | sign-off coverage, `pass7` |
| Size | about 36,000 cells | 39,440 cells from synthesis | sign-off size, `pass7` |
| Core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns met | +0.136 ns | sign-off slack, `pass7` |
| Hold, worst over the corners (func) | met | +0.057 ns | sign-off slack, `pass7` |
| Scan shift (20 MHz), setup and hold | met | met at every corner | sign-off slack, `pass7` |
| Port registers against the mean clock arrival | 0.5 ns | within it at every corner | sign-off clocks, `pass7` |
| Clock pin slew at tt | 150 ps | within it | sign-off clocks, `pass7` |
| Slew at ss | 0.5 ns | **50 pins over** (worst 0.785 ns at `scan_out[7]`), 1 at tt | sign-off electrical, `pass7` |
| Static IR drop | 3% per rail | passes (0.25%, 4.5 mV) | sign-off ir, `pass7` |
| Power at the workload | (no limit) | 133.9 mW | sign-off power, `pass7` |
| DRC, LVS, antennas, routing | clean | clean; LVS 10 of 10, antennas and routing clean | sign-off, `pass7` |
| Register names against the RTL | every register matched | every register matched | sign-off rtl, `pass7` |
| Outline | frozen 3,667.58 x 1,833.79 um | as frozen, 48.01% at the floorplan, 51.38% after routing | `make check-utilization`, `pass7` |
| Clock tree (floorplan, Clocking) | `clk` skew 1.0 ns, banks ahead of their capture flops | `clk` skew 0.70 ns (3.98 to 4.68 ns at ss); banks ahead by at least 0.254 ns | `make check-clock-tree`, `pass7` |
| Scan chains | 8, equal within one flop | 584 x 7, 583 x 1, all shift | `make check-scan`, `pass7` |
| Four-state reset run | no control output unknown | none unknown, from each of 16 power-up states of the reset synchronizer | `make check-xprop`, `pass7` |
| Hand-off views | each checked | LEF, GDS and both timing models pass their checks | `make handoff`, `pass7` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +4.856 ns | `make sta-ihp`, `pass7` |
| IHP reference hold at fast_1p32V_m40C | reported | -0.242 ns (no hold repair before placement) | `make sta-ihp`, `pass7` |
| IHP netlist runs the testbench | every run passes | all 12 bench runs on the netlist | sign-off gatesim on the IHP level, `pass7` |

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

Utilization at the floorplan is 48.01% in run `pass7` (instances, banks and
taps over the core; `make check-utilization`).

## Closed and open

Closed in this revision, each with its figure in run `pass7`:

- DRC: legalization parts abutting cell pairs whose NPC would break npc.2,
  from a table of the library's side profiles. DRC is clean.
- Clock tree: delay cells before the clock gates bring the gated branches to
  the free registers' mean arrival, and registers that skipped a leaf get a
  buffer. `clk` skew 1.17 -> 0.70 ns, within the floorplan's 1.0 ns.
- Power grid: every met5 strap sits on the 54.4 um pitch that the chip's grid
  shares (`VPWR` from y 18.24 um).
- Release 1.0 (below).

Earlier revisions closed setup and hold in both modes (run `pass5`), the
port registers and clock pin slew, the register names against the RTL, the
four-state reset run, the mutant bars, the hand-off views and their checks,
four blocks on one ring, and CI.

Open:

- Slew: 50 pins over 0.5 ns at ss and one at tt, down from 918 in run
  `pass5`. Repair at global route now sees the detours of nets that cross a
  bank, with a 30% margin and a second round on the rerouted block, each
  followed by timing repair, and setup stays at +0.136 ns. The 50 pins sit on
  wire repeaters whose nets still detour around a bank, on three `scan_out`
  port wires of 1.27 mm, on a clock-tree delay net of 2.4 mm and on a few
  high-fanout nets. The ECO's repair was rejected by its own check again
  (setup 0.136 -> -0.045 ns, slew 50 -> 79). The port wires and the clock net
  need buffering at the port and in the tree.
- The slew repair at global route resized 10,169 cells: cell area rose 12%
  (434,135 -> 488,260 um2), and the stage takes half an hour.
- The ECO's new wires come out heavier than their estimates, so it has not
  improved a routed block yet.
- The logic still packs into one knot east of the band's centre
  (`runs/congestion_pass7.png`); placing the units along the data flow was
  not tried.
- The IHP level has no layout, so sign-off's layout and timing checks cannot
  run there (rows starting `tool:` in `signoff/pending`, with the stand-ins
  named; tried again with sign-off 1.6d, unchanged). Its hold at the fast
  corner is -0.242 ns without any hold repair.

## Release 1.0

Release 1.0 is commit `6282717`. It holds the RTL and testbench of
Curacao-DFC, the constraints of both kits and modes, the sky130hd flow from
synthesis to GDS with its ECO and hand-off views, the IHP SG13G2 reference
synthesis, the sign-off configuration and the project's own checks. Its
`make signoff` (run `pass7`) gave SIGNOFF OPEN on both levels, and the
figures above are that run's. That run was not clean: its clone already held
`build/signoff` from the runs that recorded the figures, and on a clean
checkout of release 1.0 `make signoff` builds the block and then stops at its
first `tee`, because nothing creates that folder. The target now creates it. The rows still in `signoff/pending`:

| Row | Reason |
|---|---|
| `curacao_dfc:electrical` | 50 pins over the 0.5 ns slew limit at ss and one at tt (above) |
| `curacao_dfc_ihp:gatesim:final/build` | the IHP reference has no routed database; every bench run passes on its synthesized netlist |
| `curacao_dfc_ihp:` equiv, rtl, structure, crossings, slack, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, placement, macros, grid, routing, antenna, power, ir, drc, lvs | `tool:` each check needs a routed database, and the IHP reference is synthesis only, as the requirements ask; the stand-ins are `make sta-ihp` and `make early` |
| `ihp_hold` | -0.242 ns at fast_1p32V_m40C on 487 endpoints of the synthesized netlist, which has ideal clocks and no hold repair |

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
beside the flow through placement, then the floorplan check, the IHP timing
script and `signoff run --early` on both levels, and ends with a line
`ci: N passed, N failed`. CI places without timing-driven net weights
(`PLACE_TIMING_DRIVEN=0`), which only the full flow needs: global placement
then takes one minute instead of ten. On a clean clone of commit `8fb8fd8`
with `THREADS=4` and an empty `HOME`, on a machine that was also running a
place-and-route run, `.ci/run` passed 6 of 6 steps in 13 minutes 10 seconds.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
floorplan, power grid, placement with scan, clock trees, global and detailed
routing, the ECO on extracted parasitics and its check, filler and
streaming), runs the sign-off command on both levels and then the own checks
(`make check-own`: scan shift through every chain, four-state reset
simulation, outline, clock tree, targets). It took 2 hours 10 minutes at 8
threads in run `pass7`. `make handoff` writes the integration views under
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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and the records of runs that decided something |
