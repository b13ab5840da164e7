Runs
====

One row for each run that decided something. Setup and hold slack are at
ss_100C_1v60 with ideal clocks unless the row names sign-off or a record says
otherwise. Overflow is
the global-route estimate made after placement. A dash means the stage was
not reached.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 9 9 7 9 7 14 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sizing
     - f0610dd
     - synthesis, both kits
     - \-
     - \-
     - \-
     - \-
     - \-
     - 265,632 cells, 3,111,017 with macros
     - sizing
   * - ihp-reference
     - f0610dd
     - IHP synthesis, gate-level bench
     - +3.464
     - 0
     - \-
     - \-
     - \-
     - 505,383 cells
     - IHP reference netlist
   * - place-first
     - 6b8ed94
     - placement
     - -2.891
     - -14.747
     - \-
     - 0
     - \-
     - 3,400,915
     - placement
   * - place
     - 95c3495
     - placement
     - -0.128
     - -0.128
     - \-
     - 0
     - \-
     - 3,262,735
     - placement
   * - ihp-sta
     - 95c3495
     - IHP synthesis
     - +2.805
     - 0
     - \-
     - \-
     - \-
     - \-
     - IHP reference netlist
   * - function
     - 95c3495
     - RTL bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - below
   * - pass1
     - 4b36098
     - GDS, whole sign-off
     - -1.413 (sign-off)
     - -123.7 (sign-off)
     - -0.038 func ff, -3.139 shift ss
     - 0
     - 0
     - 384,020 cells
     - clock tree, routing, sign-off of the first routed run
   * - pass2
     - f5c64d1
     - stopped in detailed routing
     - +0.027 (after the tree)
     - 0
     - +0.089
     - \-
     - \-
     - \-
     - clock tree
   * - pass3
     - 9149114
     - GDS, ECO, whole sign-off
     - -2.742 (sign-off)
     - -69.9 (sign-off)
     - -0.028 func ff, -0.184 shift ss
     - 0
     - 0
     - 409,670 cells
     - run pass3
   * - pass4
     - 46d249f
     - ECO, whose check failed; final and sign-off's timing checks run by
       hand as a preview
     - -1.035 before the ECO, -0.583 after (sign-off)
     - \-
     - met (sign-off)
     - 0
     - \-
     - \-
     - estimates against extraction
   * - pass5
     - 270b074
     - clean ``make signoff``
     - +0.126 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.078
     - 0
     - 1 (npc.2)
     - 434,135 cells
     - run pass5
   * - pass7
     - 6282717
     - ``make signoff`` in the clone of ``make gds`` (not clean: ``build/signoff`` was left by the record runs), release 1.0
     - +0.136 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.057
     - 0
     - 0
     - 488,260 cells
     - run pass7
   * - eco-pass7
     - ca01bac
     - ECO stage on pass7's routed block
     - +0.138
     - 0
     - +0.101
     - \-
     - 0
     - \-
     - run eco-pass7
   * - ihp-level
     - 87b176e
     - IHP level with its unplaced database
     - \-
     - \-
     - \-
     - \-
     - \-
     - 510,330 (IHP)
     - run ihp-level
   * - flow_trial
     - 3320984
     - clock tree, probe route (regions along the data flow)
     - -0.503 (tree)
     - -6.09
     - \-
     - 4,326
     - \-
     - \-
     - run flow_trial
   * - crossings
     - 764df2f
     - global route (buffer pairs at the gaps)
     - +0.041
     - 0
     - +0.081
     - 0
     - \-
     - 443,629
     - run pass8
   * - margins
     - 764df2f
     - global route (no margin off the detours)
     - +0.110
     - 0
     - +0.090
     - 0
     - \-
     - 436,268
     - run pass8
   * - nomargin
     - 764df2f
     - ECO, full flow (no margin off the detours)
     - +0.168
     - 0
     - +0.092
     - 0
     - \-
     - 437,478 cells
     - run pass8
   * - pass8
     - d0abade
     - clean ``make signoff``, first closing run (electrical open)
     - +0.102 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.087
     - 0
     - 0
     - 449,484 cells
     - run pass8
   * - pass9
     - 1b2c35b
     - ECO check, clean clone (ECO sized for 0.48 ns)
     - +0.122
     - 0
     - +0.089
     - 0
     - \-
     - \-
     - run pass8
   * - pass10
     - 0c2bf07
     - clean ``make signoff``, release 1.1
     - +0.145 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.087
     - 0
     - 0
     - 453,026 cells
     - run pass10
   * - pass11
     - 2c517db
     - ``make signoff`` in run pass10's clone, no stage redone (release 1.1
       still signs off)
     - +0.145 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.087
     - 0
     - 0
     - 453,026 cells
     - run eco1-layout
   * - eco1 r4
     - 2c517db
     - ECO 1 on release 1.1, routed, sign-off
     - -0.388 (sign-off)
     - \-
     - -0.615 (sign-off)
     - 407
     - 0
     - 463,280 cells
     - run eco1-layout
   * - eco1 r6
     - 168c435
     - ECO 1 on release 1.1, routed, sign-off
     - -1.054 (sign-off)
     - \-
     - +0.090 (sign-off)
     - 73
     - 0
     - 467,626 cells
     - run eco1-layout
   * - rel11-build
     - a356eb6
     - release 1.1's flow to GDS again on a clean clone, ``THREADS=8``, as
       the ECO's start (its ECO stage: 30 cells added, 130 nets, as
       ``pass10``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - run eco1-layout
   * - ihp-retry
     - 6e0db9c
     - ``signoff run signoff/curacao_dfc_ihp.toml``, every check: the
       ``tool:`` rows tried again, each failed with its recorded line
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - README, Release 1.2
   * - eco1 s14
     - 6e0db9c
     - ECO 1 on release 1.1, routed, sized in one pass, sign-off
       (electrical 29 pins)
     - +0.116 (sign-off)
     - 0 (sign-off)
     - +0.092 (sign-off)
     - 0
     - 0
     - 465,406 cells
     - run eco1-layout
   * - eco1 s16
     - 6bdc9e3
     - ECO 1, sized in three passes, sign-off (all but record pass)
     - +0.114 (sign-off)
     - 0 (sign-off)
     - +0.091 (sign-off)
     - 0
     - 0
     - 466,052 cells
     - run eco1-layout
   * - eco1-rel
     - 3a43ddd
     - ``make eco1-all`` with ``ECO1_RECORD=1`` in run rel11-build's clone,
       release 1.2: SIGNOFF PASS ``curacao_dfc-eco1``
     - +0.114 (sign-off)
     - 0 (sign-off)
     - +0.091 (sign-off)
     - 0
     - 0
     - 466,052 cells
     - run eco1-layout
   * - eco1-clean
     - 3a43ddd
     - ``make eco1-all THREADS=8 ECO1_THREADS=8 ECO1_RECORD=1`` on a fresh
       clone with an empty build, release 1.1's flow included: SIGNOFF PASS
       ``curacao_dfc-eco1``, every figure equal to ``eco1-rel``'s but the
       RTL simulation's time
     - +0.114 (sign-off)
     - 0 (sign-off)
     - +0.091 (sign-off)
     - 0
     - 0
     - 466,052 cells
     - run eco1-layout
   * - rel12-signoff
     - 3a43ddd
     - ``make signoff THREADS=8`` in run eco1-rel's clone, no stage redone:
       release 1.1 still signs off (SIGNOFF PASS ``curacao_dfc``, 30 checks;
       IHP level SIGNOFF OPEN, 13; ``check-own`` passes)
     - +0.145 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.087
     - 0
     - 0
     - 453,026 cells
     - run eco1-layout
   * - t22-function
     - ad3b2c6
     - ``signoff run --only lock,design,bench,coverage,mutants``: the core
       reset assertion fails on the old synchronizer (``t22-before``) and
       passes on the mended one; mutants 27/30 and 19/20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - runs pass11 and pass12
   * - pass11
     - ad3b2c6, bed724a
     - full flow from a clean clone, ``make signoff``: SIGNOFF FAIL, one net
       1 ps over the slew limit after the ECO
     - +0.127 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.064
     - 0
     - 0
     - 39,231 cells
     - runs pass11 and pass12
   * - pass12
     - 8eb4ef7
     - ``pass11``'s build, ECO to final redone with the 0.49 ns slew margin,
       ``make signoff SIGNOFF_RECORD=1``, ``make handoff``: SIGNOFF PASS
       ``curacao_dfc`` (29), IHP SIGNOFF OPEN (12), own checks pass
     - +0.126 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.064
     - 0
     - 0
     - 453,396 um2
     - runs pass11 and pass12
   * - eco1-t13
     - 8eb4ef7
     - ECO 1 on ``pass12``: electrical fails on 10 pins (two nets), frozen
       on release 1.1's names
     - +0.111 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.045
     - \-
     - 0
     - 465,386 um2
     - runs pass11 and pass12
   * - eco1-m13, eco1-r13
     - c2691de, ddc26fa
     - ``eco1-t13`` with the mending pass after the antenna stage, then the
       planned configuration and ``make eco1-signoff ECO1_RECORD=1``
     - +0.111 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.045
     - \-
     - 0
     - 465,426 um2
     - runs pass11 and pass12
   * - relG
     - acb9077
     - ``make gds`` on a clean clone; GDS antenna measurement: 38 nets over
       (35 met3, 3 met4), which ``check_antennas`` passes
     - +0.049 (global route)
     - \-
     - \-
     - \-
     - 0
     - 2,197 diodes
     - runs relG, pass14 and pass15
   * - pass14
     - 5769602 to 6ad2d29
     - flow from the floorplan with the diode's gate area out of the cell LEF,
       ECO stage changed four times: GDS antenna measurement passes,
       ``make signoff``: SIGNOFF FAIL, 9 pins over the slew limit
     - +0.113 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.060
     - \-
     - 0
     - 453,227 um2
     - runs relG, pass14 and pass15
   * - pass15
     - 397cad1
     - ``pass14`` with a second ECO round: GDS antenna measurement passes,
       ``make signoff``: SIGNOFF PASS, 29 checks
     - +0.113 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.061
     - \-
     - 0
     - 453,334 um2
     - runs relG, pass14 and pass15
   * - pass16
     - da07b25
     - ``make gds`` with an empty build folder, ``make signoff``, ``make
       handoff``: SIGNOFF PASS ``curacao_dfc`` (30, every figure equal to
       ``pass15``'s), IHP SIGNOFF OPEN (13), own checks and hand-off pass
     - +0.113 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.061
     - \-
     - 0
     - 453,334 um2
     - runs pass16, eco1-t14 and eco1-r14
   * - eco1-t14
     - da07b25
     - ECO 1 on ``pass16`` (``make eco1-layout eco1-gds eco1-compare
       eco1-picture``): 50 diodes, GDS antenna measurement passes; frozen
       fails on release 1.3's plan
     - \-
     - \-
     - \-
     - \-
     - 0
     - 1,536 cells added, 361 removed
     - runs pass16, eco1-t14 and eco1-r14
   * - relJ
     - ddc26fa
     - ``make gds`` on a clean clone, then ``make eco1-placed``: 357 dead
       cells removed, 1,457 cells placed, to compare release 1.3's removals
       with ``eco1-t14``'s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - runs pass16, eco1-t14 and eco1-r14
   * - eco1-r14
     - 8cc9aa3
     - ``make eco1-plan``, then ``make eco1-signoff ECO1_RECORD=1`` on
       ``eco1-t14``: SIGNOFF PASS ``curacao_dfc-eco1`` (29), ``make
       eco1-checks`` passes
     - +0.104 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.043
     - \-
     - 0
     - 465,421 um2
     - runs pass16, eco1-t14 and eco1-r14

Run ``function`` is sign-off's own check of the RTL at ``95c3495``
(``signoff run signoff/curacao_dfc.toml --only lock,design,bench,mutants,coverage``):
lock 2 of 2, design 14 of 14, bench 15 of 15 (interval 48 cycles, 0 dropped,
latency 94 cycles), coverage 100% of lines and 99.5% of branches, mutants 28 of
30 and 19 of 20 in control logic. The two survivors over all modules are the
ring synchronizer's first stage without its reset and the fetch's read enable
stuck at one; the control survivor is the moments unit's closing enable stuck
at one. Each changes no output that the specification defines, by our
reading, and no proof has settled them.

``signoff run --early`` on the placed database of run ``place`` gave lock,
sdc (21 of 21), constrained (19 of 19), exceptions (3 of 3) and the tap rule
(all 43,164 placed cells within reach of a tap) as passed, SIGNOFF PARTIAL, and
on the IHP netlist of the same commit lock, sdc, constrained and exceptions
as passed, with placement not applicable to a netlist.
