Run pass7: release run
======================

Run ``pass7`` is ``make gds synth-ihp THREADS=8`` on a clean clone of commit
``fe4f254`` with an empty build folder, every stage from the Makefile. The
clone was then brought up to ``6282717``, whose changes are documents, the
CI tool list, the pending list and the recorded figures. ``make gds
synth-ihp`` on ``6282717`` rebuilt nothing, because no stage input had
changed, and ``make signoff THREADS=8`` ran there. ``6282717`` is release 1.0.

The sign-off part of this run was not clean. The clone already held
``build/signoff`` from the ``--record`` runs that wrote the recorded figures,
and the ``signoff`` target created no folder before its ``tee``. On a clean
checkout of release 1.0, ``make signoff`` builds the block to GDS, then stops
with ``tee: build/signoff/curacao_dfc.log: No such file or directory``, and
neither the IHP level nor ``make check-own`` runs. The target now creates the
folder, and runs both levels and the own checks whatever the first verdict.

It carries four changes against run ``pass5``: slew repair at global route
in two rounds, legalization that parts cell pairs whose NPC breaks npc.2,
the gated clock branches balanced after the tree, and the met5 grid offset
that keeps every strap on the pitch.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (ss_100C_1v60)
   * - synthesis
     - 1 min
     - 39,440 cells (sign-off's count)
   * - floorplan, grid
     - 0.4 min
     - frozen outline, 34 met5 pairs on the 54.4 um pitch
   * - placement
     - 9.4 + 4.9 + 1.3 min
     - WNS -1.327 ns on the raised placement estimate, one cell padded
       for npc.2
   * - clock tree, repair, shift hold
     - 1.7 + 1.2 + 0.6 min
     - WNS +0.120 ns, hold +0.090 ns at ff, shift hold +0.101 ns at ff
   * - global route
     - 31 min
     - no overflow; WNS -0.008 ns (one endpoint), hold +0.091 ns at ff
       (picture ``congestion_pass7.png``)
   * - detailed route
     - 19 min
     - no violation, no antenna fault after its repair rounds
   * - ECO
     - 8 min
     - rejected by its check (below); the final stage took the routed database
   * - final, GDS
     - 1 min
     - WNS +0.136 ns, no abutment that breaks npc.2

Global route now takes half an hour, because the first slew repair at a 30%
margin resized 10,169 cells and added 1,389 buffers (about 20 minutes on one
thread). The second round found 47 violations on the rerouted block.

Slew
----

In run ``pass5`` 918 pins at ss went over 0.5 ns after extraction. Most sat on
nets that the placement's repair had buffered for the straight line, every
500 um or so, and that the router took around a bank, up to twice as long and
on met1 and met2 (for example ``net23964``, 516 um between its pins and about
1,100 um routed). Repair on the global route's parasitics sees those detours.
Trials from ``pass5``'s clock tree database, judged at global route:

.. list-table::
   :header-rows: 1

   * - Global-route repair
     - WNS at global route
     - Slew pins after routing
   * - ``repair_design`` without margin (``pass5``)
     - -0.052 ns
     - 918
   * - 20% margin, one round
     - -0.067 ns
     - 123 (setup +0.020 ns routed)
   * - 30%, then a second round at 20% without timing repair
     - -0.188 ns (``clkbuf_1`` repeaters strung along a critical wire)
     - not routed
   * - 30%, then 20%, each followed by timing repair
     - +0.043 ns
     - not routed (the flow's choice)

In this run the routed block had 50 pins over the limit in the flow's own
extraction, on 22 nets: wire repeaters whose nets still detour around a bank
(worst 0.65 ns), three ``scan_out`` port wires of 1.27 mm (worst 0.79 ns at
``scan_out[7]``), one clock-tree delay net of 2.4 mm (``delaynet_27_clk``,
0.73 ns) and a few high-fanout nets. The ECO's own check::

   figure                       before      after
   setup_ss_100C_1v60            0.136     -0.045
   hold_ss_100C_1v60             0.323      0.368
   setup_ff_n40C_1v95            4.021      4.020
   hold_ff_n40C_1v95             0.057      0.102
   slew                             50         79
   capacitance                       0          5
   eco check: rejected, the ECO made the block worse: setup_ss_100C_1v60 fell from 0.136 to -0.045 ns, slew rose from 50 to 79 pins, capacitance rose from 0 to 5 pins

As in ``pass5``, the ECO's new wires come out heavier than their estimates.
The clock delay net and the scan-out wires need buffering in the tree and at
the port, not in the ECO. The repeater that drives ``scan_out[7]`` stands at
(2,198, 547) um, in the band, and the pin at (1,483, 0) on the south edge,
with the lower row of banks between them, so the chains' last flops or a
repeater at each ``scan_out`` pin are the places to fix.

npc.2
-----

Most cells draw NPC up to their side edges, so abutting cells merge it. Where
the two shapes meet at different heights the merged shape keeps a notch under
0.27 um. ``npc_pairs.py`` tests every pair of side profiles of the library
(39 profiles, 46 bad pairs) and, after each legalization,
``separate_npc_pairs`` gives the right-hand cell of each offending abutment a
site of padding and legalizes again. On ``pass5``'s final database the search
found exactly the pair that sign-off's DRC had marked (``_36413_`` beside
``_36491_``). In this run one cell was padded at placement and no stage after
it found another pair.

Clock tree
----------

The tree builder balances the gated branches only by their levels, and the
gated registers came out 0.6 to 0.9 ns ahead of the free ones. 21 delay cells
before the 24 clock gates, and leaf buffers for 28 groups of registers
that sat one level too high, took the ``clk`` skew from 1.17 ns (``pass5``)
to 0.70 ns on the final database. Setup after the tree went from -0.024 to
+0.120 ns.

Sign-off
--------

The figures that moved were recorded first (``signoff run ... --only
size,placement,routing,slack,power,constrained,exceptions --record`` on this
build, committed in ``6282717``), so that ``record`` compares against this
run. ``make signoff`` then ended::

   PASS  drc          3 of 3 items passed, 1578 s
   SIGNOFF OPEN curacao_dfc (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN curacao_dfc_ihp (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: lock, frozen, rebuilt, levels, faults

   fail slew/func/ss_100C_1v60: 50 pins over; worst scan_out[7] 0.7854 ns (at most 0.5), clkbuf_leaf_9_clk/A 0.7349 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 1 pins over; worst scan_out[7] 0.5672 ns (at most 0.5)

Lock is not applicable in a clone outside the project's folder, where the
locked copy cannot be found.

.. list-table:: Sign-off figures, run pass5 against run pass7
   :header-rows: 1

   * - Figure
     - Run pass5
     - Run pass7
   * - setup at ss (func)
     - +0.126 ns
     - +0.136 ns
   * - hold, worst corner
     - +0.078 ns
     - +0.057 ns
   * - slew at ss
     - 918 pins
     - 50 pins (open)
   * - DRC
     - 1 npc.2 marker
     - clean
   * - port skew figure (clocks passed in both)
     - 0.505 ns
     - 0.361 ns
   * - clock pin slew at tt
     - 128 ps
     - 125 ps
   * - cell area
     - 434,135 um2
     - 488,260 um2
   * - power
     - 133.2 mW
     - 133.9 mW
   * - IR drop
     - 0.248%
     - 0.249%
   * - mutants (sky130, IHP)
     - 28 of 30, 27 of 30
     - 28 of 30, 27 of 30

Bench interval 48 cycles, 0 dropped, latency 94, coverage 100% of lines and
429 of 430 branches, on both levels. The mutant survivors are those of run
``pass5`` (the ring side's synchronizer first stage without reset, the
fetch's read issue stuck at 1, the moments unit's ``closing[1]``, and on the
IHP level the tree wrapper's read enable during writes).

Own checks and hand-off
-----------------------

``make check-own`` ran at the end of ``make signoff`` on the final database,
and every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - PASS: chains of 584 flops (seven) and 583 (one), every ``scan_out``
       repeats its ``scan_in`` after exactly its chain's length
   * - reset_xprop
     - PASS: no control output unknown from the fourth reset edge on, from
       each of 16 power-up states of the core reset synchronizer
   * - utilization
     - PASS: die 3,667.6 x 1,833.8 um as frozen, 48.01% at the floorplan,
       51.38% after routing
   * - clock_tree
     - PASS: ``clk`` 3.98 to 4.68 ns, skew 0.70 ns; ``ring_clk`` 4.27 to
       4.28 ns; every bank leads its earliest capture flop by at least
       0.254 ns
   * - targets
     - PASS: 24 scan clock gates on ``scan_en``, 17 RTL files shared by both
       kits

``make handoff`` on the same database passed every check: the abstract's
pins on their edges (70 west, 66 east, 20 north, 20 south), both supply nets
on 34 met5 straps at the 54.4 um pitch (``VPWR`` from y 18.24 um) and 201
met4 shapes, the GDS against the abstract, and both timing models within
20 ps of the flat port slack (worst 17 ps at ss and 8 ps at ff, on
``ring_in_*`` setup). ``make sta-ihp`` gave setup +4.856 ns at
slow_1p08V_125C and hold -0.242 ns at fast_1p32V_m40C (reported only).

``make ring-chain`` (four blocks on one ring, RTL) passed in the same clone.
CI ran on a clean clone of ``8fb8fd8``, whose flow inputs are those of this
run, and passed 6 of 6 steps in 13 minutes 10 seconds at 4 threads.
