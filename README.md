# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Routed block](runs/final_pass5.png)

The picture shows run `pass5` (commit `270b074`): ten banks in two rows of
five, the line-buffer pairs in columns 0 to 3, the tree banks in column 4, and
the logic in the band between the rows.

## Targets and results

The block is **not signed off**. The closing run `pass5` ends in **SIGNOFF
OPEN**: 27 of sign-off's checks pass on the sky130 level, among them slack
(setup and hold in both modes at every corner), clocks, DRC's other rules,
LVS, antennas, routing, grid, IR drop, power, gate-level simulation,
equivalence, rtl, crossings, bench, coverage, mutants and record, and two stay
open on their pending rows: one npc.2 marker in DRC and 918 pins over the
slew limit at ss. The IHP level ends in SIGNOFF OPEN with 7
checks passing (design, size, bench, coverage, mutants, goals, record) and
every bench run passing on its netlist; its layout checks stand as rows that
start with `tool:`, since the reference has no layout.

The block is flat, so sign-off's timing is its flat timing. Each figure below
names the run that made it (records in `runs/`). Run `pass5` is `make
signoff` from a clean clone of `8ad787a`, brought up to `6fc3538` while it
ran; its record says which stage ran on which commit. Its figures are those of
commit `6fc3538`, whose later commits change only documents and the own-check
target.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles | sign-off bench, `pass5` |
| Blobs dropped at that rate | 0 | 0 | sign-off bench, `pass5` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | sign-off bench, `pass5` |
| Mutants caught (sky130 level) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, `pass5` |
| Mutants caught (IHP level) | 85% | 27 of 30, 19 of 20 | sign-off mutants on the IHP level, `pass5` |
| Coverage | 90% of lines and branches | 100% of lines, 429 of 430 branches | sign-off coverage, `pass5` |
| Size | about 36,000 cells | 39,440 cells from synthesis | sign-off size, `pass5` |
| Core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns met | +0.126 ns | sign-off slack, `pass5` |
| Hold, worst over the corners (func) | met | +0.078 ns | sign-off slack, `pass5` |
| Scan shift (20 MHz), setup and hold | met | met at every corner | sign-off slack, `pass5` |
| Port registers against the mean clock arrival | 0.5 ns | within it at every corner | sign-off clocks, `pass5` |
| Clock pin slew at tt | 150 ps | within it | sign-off clocks, `pass5` |
| Slew at ss | 0.5 ns | **918 pins over** (worst 0.861 ns), 1 at tt | sign-off electrical, `pass5` |
| Static IR drop | 3% per rail | passes | sign-off ir, `pass5` |
| Power at the workload | (no limit) | 133.2 mW | sign-off power, `pass5` |
| DRC, LVS, antennas, routing | clean | **1 npc.2 marker** in DRC; LVS 10 of 10, antennas and routing clean | sign-off, `pass5` |
| Register names against the RTL | every register matched | every register matched | sign-off rtl, `pass5` |
| Outline | frozen 3,667.58 x 1,833.79 um | as frozen, 48.01% at the floorplan | `make check-utilization`, `pass5` |
| Clock tree (floorplan, Clocking) | `clk` skew 1.0 ns, banks ahead of their capture flops | **`clk` skew 1.17 ns** (3.57 to 4.74 ns at ss); banks ahead by at least 0.165 ns | `make check-clock-tree`, `pass5` |
| Scan chains | 8, equal within one flop | 584 x 7, 583 x 1, all shift | `make check-scan`, `pass5` |
| Four-state reset run | no control output unknown | none unknown, from each of 16 power-up states of the reset synchronizer | `make check-xprop`, `pass5` |
| Hand-off views | each checked | LEF, GDS and both timing models pass their checks | `make handoff`, `pass5` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +4.856 ns | `make sta-ihp`, `pass5` |
| IHP reference hold at fast_1p32V_m40C | reported | -0.242 ns (no hold repair before placement) | `make sta-ihp`, `pass5` |
| IHP netlist runs the testbench | every run passes | all 12 bench runs on the netlist | sign-off gatesim on the IHP level, `pass5` |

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

Utilization at the floorplan is 48.01% in run `pass5` (instances, banks and
taps over the core; `make check-utilization`).

## Closed and open

Closed in this revision, each with its figure in run `pass5`:

- Setup at ss: the writer's hold decision from registers, wire estimates
  raised to what extraction finds (`runs/09_estimates.rst`), and repairs with
  a 0.1 ns margin. Setup and hold are met in both modes at every corner.
- Clock trees: the tree builder balances the gated branches and buffers long
  wires, a repeated trunk runs from each clock pin, bank read clocks have
  buffers of their own above their capture flops, and slow leaves get
  buffers. Port registers and clock pin slew meet sign-off.
- Hold in the functional mode and in shift: met, with a shift-mode hold
  repair in a session of its own after the tree.
- Register names: synthesis maps register arrays word by word, so sign-off's
  `rtl` check matches every register.
- The four-state reset run starts from each power-up state of the core reset
  synchronizer, whose first flop has no reset by design.
- Mutants: new bench scenarios catch the write-select stop and the clock
  gates' test enable; both levels meet their bars.
- The ECO stage keeps routed wires (incremental global route, only changed
  nets rerouted), extracts its result and keeps it only when no figure gets
  worse. In run `pass5` its check rejected it (below).
- CI: 14 minutes on a clean clone, with placement not timing-driven.
- Hand-off: `make handoff` writes and checks the abstract, the GDS, the timing
  models at both corners, netlist, parasitics and constraints; the
  integration notes give the figures.
- Four blocks on one ring (`make ring-chain`) and every bench run on the IHP
  netlist pass.

Open:

- Slew: 918 pins over 0.5 ns at ss on long nets. The ECO fixed all but 464
  of them, but its reroute cost 0.19 ns of setup and broke 15 capacitance
  limits, so its check rejected the result and the final stage took the
  routed database. A trial that repairs at global route with 20% margins
  left 123 pins with setup at +0.020 ns (`runs/10_pass5.rst`); it is the
  change for the next run.
- DRC: one npc.2 marker where an `o21ai_0` abuts an `and2_0`; legalisation
  pads only `conb_1`.
- Own clock-tree check: `clk` skew 1.17 ns against the floorplan's 1.0 ns.
- The logic still packs into one knot east of the band's centre
  (`runs/congestion_pass5.png`); placing the units along the data flow was
  not tried.
- The top VGND met5 strap lies at y 1,806.30 um, off the 54.4 um pitch that
  the chip's grid shares (the hand-off LEF check notes it).
- The IHP level has no layout, so sign-off's layout and timing checks cannot
  run there (rows starting `tool:` in `signoff/pending`, with the stand-ins
  named). Its hold at the fast corner is -0.242 ns without any hold repair.
- Release 1.0 is not made: the closing run is not SIGNOFF PASS, and a second
  clean `make signoff` on a release commit has not run.

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
beside the flow through placement, then the floorplan check, the IHP timing
script and `signoff run --early` on both levels, and ends with a line
`ci: N passed, N failed`. CI places without timing-driven net weights
(`PLACE_TIMING_DRIVEN=0`), which only the full flow needs: global placement
then takes one minute instead of ten. On a clean clone of commit `e36c06b`
with `THREADS=4`, on a machine that was also running the sign-off command,
`.ci/run` passed 6 of 6 steps in 13 minutes 46 seconds.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
floorplan, power grid, placement with scan, clock trees, global and detailed
routing, the ECO on extracted parasitics and its check, filler and
streaming), runs the sign-off command on both levels and then the own checks
(`make check-own`: scan shift through every chain, four-state reset
simulation, outline, clock tree, targets). It takes about two and a half hours
at 8 threads. `make handoff` writes the integration views under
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
