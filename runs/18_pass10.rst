Run pass10: release 1.1
=======================

Run ``pass10`` is ``make gds synth-ihp THREADS=8`` on a clean clone of commit
``442eb7d`` beside a link to the locked limits, with an empty build folder
and every stage from the Makefile. The recorded figures that moved were then
written with ``signoff run --only ... --record`` into a folder outside
``build``, and sign-off's electrical check was run alone into another, to
learn whether its pending row still held. The clone was brought up to
``0c2bf07`` (the record and the pending list only, so ``make`` redid no
stage), and ``make signoff THREADS=8``, with ``make check-own`` inside it,
and ``make handoff`` ran there.

It differs from run ``pass8`` (Curacao-DFC run records, run pass8, which
covers the slew classes one by one) in a single setting. The nets whose
global route runs over 1.3 times their pins' half perimeter, mostly the
line writer's nets to the banks' far-edge write ports, get a 50% and then a
40% slew margin at global route instead of 30% and 20%. In runs ``pass8``
and ``pass9`` two of those nets ended at or just over 0.5 ns after the ECO.

Sign-off
--------

Sign-off's last line on the sky130 level::

   SIGNOFF PASS curacao_dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its electrical items at ss read, for example::

   slew/func/ss_100C_1v60 pass 0 pins over; worst u_line_buffer.u_bank_6.u_macro/addr0[7] 0.4889 ns (at most 0.5)
   port_buffers pass 0 ports meet logic with no buffer or pad between

.. list-table:: Sign-off figures, release 1.0 (pass7), first closing run (pass8) and release 1.1 (pass10)
   :header-rows: 1

   * - Figure
     - pass7
     - pass8
     - pass10
   * - verdict (sky130)
     - OPEN (electrical)
     - OPEN (electrical)
     - PASS, 30 checks
   * - pins over 0.5 ns at ss, at tt
     - 50, 1
     - 1, 0
     - 0, 0
   * - setup at ss, hold (ns)
     - +0.136, +0.057
     - +0.102, +0.087
     - +0.145, +0.087
   * - cell area (um2)
     - 488,260
     - 449,484
     - 453,026
   * - routed wirelength (um)
     - 2,899,320
     - 2,895,428
     - 2,899,333
   * - power (mW)
     - 133.87
     - 133.89
     - 133.93
   * - IR drop
     - 0.25%, 4.49 mV
     - 0.25%, 4.45 mV
     - 0.24%, 4.41 mV
   * - port skew, clock pin slew at tt
     - 0.361 ns, 125 ps
     - 0.430 ns, 129 ps
     - 0.315 ns, 126 ps
   * - DRC, LVS
     - clean, 10 of 10
     - clean, 10 of 10
     - clean, 10 of 10
   * - mutants, coverage
     - 28/30 and 19/20, 429 of 430 branches
     - the same
     - the same


Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (ss_100C_1v60)
   * - placement
     - 10.2 + 6.1 + 1.6 min
     - WNS -1.238 ns on the placement estimate, 38 mouth buffers
   * - clock tree, repair, shift hold
     - 1.8 + 1.0 + 0.5 min
     - one tree net over 0.45 ns split by three ``clkbuf_16``
   * - global route
     - 12.8 min
     - no overflow; WNS +0.074 ns, hold +0.098 ns at ff, 4 pins over the
       slew limit at the estimate, 452,313 um2 of cells
   * - detailed route
     - 24 min
     - no violation; WNS -0.012 ns and 104 pins over the slew limit in the
       flow's extraction
   * - ECO
     - 9.5 min
     - kept (below)
   * - final, GDS
     - 1.7 min
     - 453,026 um2 of cells, 9,317 buffers

The ECO's check::

   figure                       before      after
   setup_ss_100C_1v60           -0.012      0.145
   hold_ss_100C_1v60             0.342      0.389
   setup_ff_n40C_1v95            4.024      4.052
   hold_ff_n40C_1v95             0.069      0.092
   slew                            104          0
   capacitance                       0          0
   eco check: kept, no figure worse than before the ECO

It upsized 21 drivers, put 9 repeaters on routed paths (30 cells added,
130 nets routed again), and its timing repair by sizing took setup from
-0.012 to +0.145 ns. The larger write-bus margin cost 3,542 um2 of cell
area against ``pass8`` and added slew pins on other nets before the ECO
(104 against 82), which the ECO then cleared.

Own checks and clock tree
-------------------------

``make check-own`` (inside ``make signoff``)::

   PASS clock_nets: 880 tree nets, worst 0.407 ns at ss
   PASS clock_tree: clk 4.18-4.68 ns skew 0.50 ns, ring_clk 4.62-4.63 ns skew 0.02 ns, banks at most -0.229 ns after their capture flops
   PASS reset_xprop: no control output unknown from the fourth edge of reset on, from each of 16 power-up states, 118 core and 36 ring samples, 0 unknown
   PASS scan_shift: every scan_out repeats its scan_in after exactly its chain's length, chains of 584/584/584/584/584/584/584/583 flops
   PASS targets: 24 scan clock gates on scan_en, 17 RTL files shared by both kits
   PASS utilization: die 3667.6 x 1833.8 um, starting utilization 48.01 %, now 50.85 %

The clock-net report on the placement estimate, over register and bank clock
pins::

   clock     corner        earliest   latest     skew
   clk       ss_100C_1v60     3.984    4.676    0.692
   clk       tt_025C_1v80     2.306    2.698    0.392
   ring_clk  ss_100C_1v60     4.618    4.634    0.016
   ring_clk  tt_025C_1v80     2.610    2.622    0.012

``make handoff`` passed every check: the abstract (70 pins west, 66 east,
20 north, 20 south, 34 met5 straps per supply on the 54.4 um pitch), the
layout against it, and both timing models, whose nominal port slack lies
within 4 ps of flat timing at ss_100C_1v60 and 2 ps at ff_n40C_1v95 (worst
on ``ring_in_*`` setup). ``make sta-ihp`` in the same clone gave +4.856 ns of
setup at slow_1p08V_125C and -0.242 ns of hold at the fast corner, as in
release 1.0.

What failed or went unchecked
-----------------------------

* The routed block missed setup by 12 ps before the ECO, which its timing
  repair recovered. A flow without the ECO stage would not meet timing here.
* Cell area is 453,026 um2, 4.3% over run ``pass5``'s 434,135 um2. No area
  recovery after repair was tried.
* The ``scan_in`` wires run to the north of each chain's slice, up to
  1,208 um (``scan_in[4]``), under the slew limit. The longest net on a
  ``scan_out`` path is 491 um (1,396 um in ``pass7``).
