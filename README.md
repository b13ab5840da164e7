# Curacao-DFC

Curacao-DFC is the defect feature extractor and tree classifier for one
512-pixel lane of a line-scan inspection camera. It keeps the last 32 lines of
its lane in eight 512x32 SRAM banks, cuts a 16x16 patch at each blob that the
segmentation block reports, computes 32 features of the patch and classifies
it with 16 decision trees held in two more banks, at one blob per 48 cycles.
The block is placed and routed on sky130hd at 80 MHz with our own Yosys and
OpenROAD flow, and synthesized on IHP SG13G2 as the reference. It is built
with 8 pixels per cycle in the feature datapath.

![Placed block](runs/place.png)

The picture shows run `place` at commit `95c3495`: ten banks in two
rows of five, the line-buffer pairs in columns 0 to 3, the tree banks in
column 4, and the logic in the band between the rows.

## Targets and results

The block is not signed off. This revision takes the full-size RTL through
placement; clock trees, routing, GDS and the whole sign-off run come next.
Each figure names the run that made it (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 1 blob per 48 cycles | 48 cycles | bench `test=workload`, `95c3495` |
| Blobs dropped at that rate | 0 | 0 | bench `test=workload`, `95c3495` |
| Descriptor-to-result latency | at most 96 cycles | 94 cycles | bench `test=latency`, `95c3495` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, `95c3495` |
| Size | about 36,000 cells | 39,293 cells at 8 pixels per cycle | `sizing`, `f0610dd` |
| Core clock at ss, 1.60 V, 100 C, placed | within 5% of 12.5 ns (-0.63 ns) | -0.128 ns (TNS -0.128 ns) | `place`, `95c3495` |
| Utilization at the floorplan | 48% | 48.04% | `place`, `95c3495` |
| Outline | 2:1 | 2:1 die, core 3,647 x 1,812 um | `place`, `95c3495` |
| IHP reference at slow_1p08V_125C | meets 12.5 ns after synthesis | +2.805 ns | `ihp-sta`, `95c3495` |
| IHP netlist runs the testbench | every run passes | 11 of 11 runs, four start states | `ihp-reference`, `f0610dd` |

Not measured yet: hold at the fast corner, clock skew, static IR drop,
routing, antennas, DRC and LVS, scan shift through the chains, and the ring
clock at sign-off. These belong to the first full layout pass.

## Closed and open

Closed in this revision: the specification and interface (`doc/`), the
reference model, the full RTL, the self-checking testbench with its vectors,
constraints for both kits and both modes, synthesis on both kits, the sizing
choice, and the sky130 flow through placement on the planned floorplan with
eight scan chains.

Open:

- Clock tree, routing, GDS and the whole sign-off run in both modes.
- The IHP reference has no layout, so sign-off's final-netlist simulation
  cannot run there (`signoff/pending`).
- Coverage is not yet part of CI. It joins at RTL freeze (100% of lines and
  99.5% of branches at `95c3495`).
- At placement the node loop's next-address path to tree bank 0 misses
  by 0.128 ns, 612 pins exceed the 0.5 ns slew limit by up to 0.09 ns, and the
  gaps between bank columns are 38.6 um against the plan's 45 um (run
  `place`).
- `make ci` takes about half an hour, over the 20 minutes aimed at, because
  timing-driven global placement alone takes 14 minutes at 8 threads.

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks beside
the flow through placement (`make place`), then the floorplan check, the IHP
timing script and `signoff run --early` on both levels, and ends with a line
`ci: N passed, N failed`. It takes about half an hour on 15 cores.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `synth-ihp`,
`sta-ihp`, `check-floorplan`, `early` and `clean`. Every stage writes its
database and reports under `build/curacao_dfc/` (IHP: `build/curacao_dfc_ihp/`)
and is redone only when the content of its inputs changes. `THREADS` pins the
thread count (default 4).

Tools the project needs, all installed on the build machine:

- `signoff` 1.6d, the sign-off command: only its SIGNOFF PASS signs the block
  off
- Yosys 0.69 with `read_slang`, OpenROAD 26Q2 with OpenSTA, Verilator 5.046
- Python 3.11 and GNU make
- the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
  ihp-sg13g2, under `$PDK_ROOT`

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `rtl/` | RTL, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/`, `tests/` | testbench, vector generator and generated vectors |
| `model/` | Python reference model and its self-test |
| `constraints/` | SDC by kit and mode |
| `flow/scripts/` | synthesis, platform copies, floorplan, power grid, scan, placement, checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and the records of runs that decided something |
