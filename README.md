# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Routed block](runs/final_pass3.png)

The picture shows run `pass3` (placement at commit `f5c64d1`, clock trees at
`2a34007`, ECO at `9149114`): ten banks in two rows of five, the line-buffer pairs in
columns 0 to 3, the tree banks in column 4, and the logic in the band between
the rows.

## Targets and results

The block is **not signed off**. The whole sign-off run on `pass3` ends in
SIGNOFF FAIL: 25 checks pass (among them DRC, LVS, routing, antenna, grid, IR drop, power, gate-level simulation, equivalence, crossings, bench, coverage and mutants), and rtl, slack, clocks and electrical fail, and every item that failed stands in `signoff/pending` with
its figure. The block is flat, so sign-off's timing is its flat timing. Each
figure below names the run that made it (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles | sign-off bench, `pass3` |
| Blobs dropped at that rate | 0 | 0 | sign-off bench, `pass3` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | sign-off bench, `pass3` |
| Mutants caught (sky130 level) | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants, `pass3` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off coverage, `pass3` |
| Size | about 36,000 cells | 39,453 cells from synthesis | sign-off size, `pass3` |
| Core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns met | **-2.742 ns** (72 endpoints) | sign-off slack, `pass3` |
| Hold at ff (func) | met | **-0.028 ns** (2 endpoints) | sign-off slack, `pass3` |
| Scan shift (20 MHz), hold | met | **-0.184 ns** at ss | sign-off slack, `pass3` |
| Slew at ss | 0.5 ns | **1,122 pins over** | sign-off electrical, `pass3` |
| Port registers against the mean clock arrival | 0.5 ns | **0.925 ns** | sign-off clocks, `pass3` |
| Static IR drop | 3% per rail | passes | sign-off ir, `pass3` |
| Power at the workload | (no limit) | 126.0 mW | sign-off power, `pass3` |
| DRC, LVS, antennas, routing | clean | clean | sign-off, `pass3` |
| Outline | 2:1 at 48% | 3,667.58 x 1,833.79 um, 48.00% | `make check-utilization`, `pass3` |
| Scan chains | 8, equal within one flop | 584 x 6, 583 x 2, all shift | `make check-scan`, `pass3` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +4.523 ns | `make sta-ihp`, `0cfa3d4` |
| IHP netlist runs the testbench | every run passes | bench 15 of 15, gatesim 11 of 11 on the netlist | `signoff` on the IHP level, `0cfa3d4` |

Figures in bold miss their limit; `signoff/pending` holds each with its cause.

## RTL freeze

The RTL is frozen as it stands at commit `0cfa3d4`. Later RTL changes need a reason from a
report, a review or a failing test. At freeze the bench reaches 100% of lines
(1,051 of 1,051) and 429 of 430 branches (99.8%), and coverage is part of CI
from here on. The frozen netlist (39,453 cells from synthesis) gives this
outline at 48% utilization and 2:1:

| | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Die | 3,667.58 | 1,833.79 | 6,725,571.5 |
| Core | 3,647.34 | 1,811.52 | 6,607,229.4 |

Utilization at the floorplan is 48.00% (instances, banks and taps included,
over the core; `make check-utilization`, run `pass3`).

## Closed and open

Closed in this revision: the four cases of the second plan review (queue
selection, synchronized core reset, ring packet framing, line index past
8,191), each with its test; the clock tree, global and detailed routing, ECO,
final and streaming stages; GDS; the whole sign-off run in both modes at every
corner, with DRC, LVS, antennas, routing, grid and IR drop clean; the own
checks in `make check-own`; the grid picture for R7 (`runs/grid_pass3.png`);
RTL freeze with coverage in CI.

Open:

- Setup at ss misses by 2.742 ns on the pixel writer's hold decision
  (`u_line_writer.line_count` to `input_data`, about 40 cells). The RTL needs
  that decision a cycle earlier; this is the first RTL change after freeze
  that a report calls for.
- The ECO stage makes timing worse: its whole global route lets the detailed
  router route the block again, and the repairs' buffers end on long wires.
  It must keep the routed wires or repeat extraction and repair after routing.
- Hold misses in shift (-0.184 ns) and at ff (-0.028 ns), 1,122 pins over the
  slew limit, port registers 0.925 ns from the mean clock arrival, and clock
  pin slew of 269 ps at typical against 150 ps.
- Sign-off's register comparison with the RTL fails on the names of
  two-dimensional register arrays in the netlist.
- Own checks: `clk` skew 1.80 ns against the floorplan's 1.0 ns, and the
  four-state reset simulation shows the ready and valid outputs unknown.
- The IHP level has no layout, so sign-off's layout and timing checks cannot
  run there (rows starting `tool:` in `signoff/pending`, with the stand-ins
  named), and its mutant draw catches 25 of 30 against 85%.
- `make signoff` has not yet run end to end from a clean checkout: run
  `pass3` used the Makefile's commands from a script, with one antenna round
  run by hand (record of run pass3 in `runs/`).

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
beside the flow through placement, then the floorplan check, the IHP timing
script and `signoff run --early` on both levels, and ends with a line
`ci: N passed, N failed`. CI places without timing-driven net weights
(`PLACE_TIMING_DRIVEN=0`), which only the full flow needs: global placement
then takes one minute instead of ten. On a clean clone of commit `3a89028`
with `THREADS=4`, on a machine that was also running two place-and-route
jobs, `.ci/run` passed 6 of 6 steps in 13 minutes 21 seconds.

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
