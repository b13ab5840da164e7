Run pass8: the first closing run
================================

Run ``pass8`` is ``make gds synth-ihp THREADS=8`` on a clean clone of commit
``1478cad`` beside a link to the locked limits, with an empty build
folder and every stage from the Makefile. The recorded figures that moved
were then written with ``signoff run --only ... --record`` into a folder
outside ``build``, the clone was brought up to ``d0abade`` (the record and
documents only, so ``make`` redid no stage), and ``make signoff THREADS=8``,
``make check-own`` (inside it) and ``make handoff`` ran there.

It carries these changes against release 1.0 (run ``pass7``): scan chains
that end near their pins, a buffer at every port pin and a mouth buffer for
the north and south ports, a split of the tree builder's long delay-cell
nets, slew margins at global route sized by net, an ECO stage that sizes
drivers on the extracted block, the ``signoff`` target that creates its
folder, and a database for the IHP level.

Sign-off
--------

Sign-off's last lines on the two levels::

   SIGNOFF OPEN curacao_dfc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN curacao_dfc_ihp (not signed off): 13 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, rebuilt, levels, faults

The sky130 level's one open item::

   fail slew/func/ss_100C_1v60: 1 pins over; worst wire24511/A 0.5032 ns (at most 0.5)
   fail slew/shift/ss_100C_1v60: 1 pins over; worst wire24511/A 0.5032 ns (at most 0.5)

The lock check passed (``PASS  lock  2 of 2``), since the clone sat beside a
link to the locked limits, as CI's checkout does.

.. list-table:: Sign-off figures, release 1.0 against run pass8
   :header-rows: 1

   * - Figure
     - pass7
     - pass8
   * - pins over 0.5 ns at ss, at tt
     - 50, 1
     - 1, 0
   * - setup at ss, hold (ns)
     - +0.136, +0.057
     - +0.102, +0.087
   * - cell area (um2)
     - 488,260
     - 449,484
   * - routed wirelength (um)
     - 2,899,320
     - 2,895,428
   * - power (mW)
     - 133.87
     - 133.89
   * - IR drop
     - 0.25%, 4.49 mV
     - 0.25%, 4.45 mV
   * - port skew, clock pin slew at tt
     - 0.361 ns, 125 ps
     - 0.430 ns, 129 ps
   * - DRC, LVS
     - clean, 10 of 10
     - clean, 10 of 10
   * - mutants, coverage
     - 28/30 and 19/20, 429 of 430 branches
     - 28/30 and 19/20, 429 of 430 branches
   * - IHP level
     - 7 pass
     - 13 pass

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (ss_100C_1v60)
   * - placement
     - 9.3 + 6.1 + 1.9 min
     - WNS -1.238 ns on the placement estimate, 38 mouth buffers
   * - clock tree, repair, shift hold
     - 2.6 + 1.2 + 0.7 min
     - WNS +0.074 ns, hold +0.091 ns at ff, shift hold +0.100 ns at ff
   * - global route
     - 12.8 min
     - no overflow; WNS +0.042 ns, hold +0.094 ns at ff, 2 pins over the
       slew limit at the estimate (picture ``congestion_pass8.png``)
   * - detailed route
     - 29 min
     - no violation; 82 pins over the slew limit in the flow's extraction
   * - ECO
     - 10.5 min
     - kept, 82 -> 1 pin, setup +0.052 -> +0.102 ns
   * - sign-off
     - 37 min
     - SIGNOFF OPEN (electrical)


Slew, class by class
--------------------

Release 1.0 left 50 pins over the 0.5 ns limit at ss on 22 nets (sign-off's
``max_slew.rpt`` of run ``pass7``, the banks' own 0.04 ns pins left out, as
sign-off does).

Scan-out port wires
~~~~~~~~~~~~~~~~~~~

The chains were cut into vertical slices and walked from the south stripe
up, so each ended at the north of its slice, and its ``scan_out`` wire ran
from there to the pins under gap 2. ``scan_out[7]`` was driven by a repeater
at (2,198, 547) um, 1.27 mm from its pin (0.785 ns). The chains now run from
the north stripe down and end at the band's south edge on the side facing the
pins, every port has a buffer at its pin, and each north and south port a
second buffer at its gap's mouth. In run ``pass8`` the last flop of chain 7
sits at (2,898, 489) um, at the band's south edge, and four repeaters about
340 um apart along the edge carry its output to the mouth buffer at
(1,481, 478) um and on to the pin buffer at (1,475, 10) um. The longest
routed net on any ``scan_out`` path fell from 1,396 um (``scan_out[0]`` in
``pass7``) to 498 um (the mouth net of ``scan_out[5]``). The longest routed
port net of each edge, now the short net between the pin and its buffer
(``6_final.rpt``; release 1.0 measured the same way on ``pass7``'s final
database):

.. list-table::
   :header-rows: 1

   * - Edge
     - pass7
     - pass8
   * - south
     - 1,395.9 um (``scan_out[0]``)
     - 89.4 um (``test_mode``)
   * - west
     - 522.3 um (``pix_ready``)
     - 22.0 um (``pix_data[13]``)
   * - east
     - 648.6 um (``res_data[0]``)
     - 22.1 um (``res_data[41]``)
   * - north
     - 304.3 um (``ring_out_valid``)
     - 158.1 um (``ring_rst_n``)

The chains now start at the north of their slices, so the ``scan_in`` wires
got longer: the longest net on a ``scan_in`` path is 1,205 um
(``scan_in[4]``, 1,095 um in ``pass7``). None is near the slew limit, but a
chain that starts and ends at the south edge (up one half of its slice and
down the other) would shorten both.

Clock tree
~~~~~~~~~~

``delaynet_27_clk`` (2.4 mm, 0.735 ns at ``clkbuf_leaf_9_clk/A``) was the
last net of one of the tree builder's own latency chains, which balance the
bank tree against the deeper register tree. The flow now gives every tree net
over 0.45 ns at the estimate a ``clkbuf_16`` three tenths of the way to each
far group of its loads. Only that net qualifies, and it took three splitters
(``5_1_cts.log``)::

   clock wires: delaynet_27_clk 0.828 ns
   clock wires: 1 nets over 0.45 ns, 3 clkbuf_16 inserted

The first try, which also moved every delay chain beside the cell it feeds,
brought the worst tree net to 0.365 ns but took the ``clk`` skew to 1.18 ns,
over the floorplan's 1.0 ns, because it added stages on the branching chains
above the threshold registers. The clock-net check (``make check-own``) now
reports every net of both trees at ss and tt with insertion and skew:

::

   880 tree nets, worst slew 0.413 ns at ss and 0.277 ns at tt, 0 nets over 0.500 ns at ss, 0 at tt
   clock     corner        earliest   latest     skew
   clk       ss_100C_1v60     3.986    4.686    0.701
   clk       tt_025C_1v80     2.308    2.703    0.395
   ring_clk  ss_100C_1v60     4.619    4.634    0.015
   ring_clk  tt_025C_1v80     2.611    2.622    0.011

These are on the placement estimate over register and bank clock pins. The
worst net is ``clknet_1_1_0_clk``, which was 0.403 ns in ``pass7`` as well and
is left alone, because a splitter there would make the ``u_regs`` branch
late. The own clock-tree check, registers only, gave::

   PASS clock_tree: clk 4.18-4.69 ns skew 0.51 ns, ring_clk 4.62-4.63 ns skew 0.02 ns, banks at most -0.229 ns after their capture flops

against 0.70 ns of ``clk`` skew in ``pass7``. At sign-off no clock pin is
over the slew limit, and the clock pin slew at tt is 129 ps (limit 150 ps).

Nets that detour round a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fourteen of the 22 nets were write-bus repeater nets, ``wire24165`` at
(275, 44) um fed from (274, 555) um for example. They join the line writer's
write data (``din0``) in the band to the write ports of banks 0, 4 and 7.
The SRAM has its read port's pins on one long edge and its write port's on
the other, and the floorplan faces the read ports to the band, since the
read path is the tight one (6.25 ns from the falling edge), so every write
net goes round its bank through a 38.6 um gap and the channel. The resizer
places repeaters on the straight line over the bank, and legalizing drops
them at the bank's two edges, so the wire between them is about twice its
estimate.

We tried fixing the repeaters' position (run ``crossings``, the repair step
through ``flow/trials/place_crossings.tcl`` on ``pass7``'s global placement,
then the stages of commit ``764df2f`` at 4 threads): a buffer at the nearer
gap's mouth and one at its foot for each of the 288 far-edge pins, so that
every wire of a crossing is straight. Judged at global route against the same
flow without them (run ``margins``, 3 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - crossings
     - margins
   * - wirelength after repair
     - 3,865,573 um
     - 3,677,299 um
   * - diodes from antenna repair
     - 3,612
     - 2,087
   * - setup at ss, hold at ff
     - +0.041, +0.081 ns
     - +0.110, +0.090 ns
   * - pins over 0.5 ns at the estimate (worst)
     - 80 (1.31 ns, ``bank_crossing_113_foot``)
     - 75 (0.72 ns, the clock net above)
   * - cell area
     - 443,629 um2
     - 436,268 um2

The gaps carry the bank's side pins as well, and with the crossings held to
the nearer gap some pairs routed over 1.9 mm on met1. The flow does not use
them. Placement along the data flow (run ``flow_trial``) was the other way to
shorten these nets, and it made every figure worse. The write nets are
instead found at global route as nets whose route runs over 1.3 times their
pins' half perimeter, and they get a larger slew margin than the rest
(below). In run ``pass8`` no write-bus net is over the limit.

Area
~~~~

Release 1.0 repaired every net at global route with a 30% slew margin, which
resized 10,169 cells and took cell area from 425,265 um2 after the tree to
487,982 um2. Three settings of the global-route repair, the rest of the flow
alike:

.. list-table::
   :header-rows: 1

   * - Run
     - Margin, every net / detours
     - Cells resized at global route
     - Global route
     - Pins over 0.5 ns, routed (flow's extraction)
     - After the ECO
     - Cell area
   * - pass7
     - 30% / 30%, then 20% / 20%
     - 10,169 and 27
     - 31 min
     - 50
     - 79 (rejected)
     - 488,257 um2
   * - nomargin
     - 0 / 30%, then 0 / 20%
     - 797
     - 7.0 min
     - 658
     - 51 (kept)
     - 437,478 um2
   * - pass8
     - 15% / 30%, then 15% / 20%
     - 3,767 (3,230, 132, 400 and 5)
     - 12.8 min
     - 82
     - 1 (kept)
     - 449,484 um2

Run ``nomargin`` is the full flow on commit ``764df2f``, with no margin off
the detours. Its global-route estimate showed 75 pins over the limit and the
extraction 658, all on ordinary nets within about 25% of the limit. A margin
on every net is therefore still needed, but 15% covers it where 30% resized a
quarter of the block. Buffers: 10,390 buffer and clock-buffer cells (114,403 um2) in ``pass7``'s final database, 9,225 (107,825 um2) in ``pass8``'s.

ECO stage
~~~~~~~~~

Since ``pass5`` the ECO's check had rejected every ECO, because
``repair_design`` there sized the repeaters it made for the liberty wire
load, under 1 fF, and they then drove up to 160 fF of extracted wire (run
``eco-pass7``). The stage now raises each slow driver one size a round and
puts a ``buf_12`` on the routed detour only where sizing is not enough. On
``pass7``'s routed block it took the slew pins from 50 to 6 and was kept. In
run ``nomargin`` it took 658 pins to 51 and was kept::

   figure                       before      after
   setup_ss_100C_1v60            0.057      0.168
   hold_ff_n40C_1v95             0.057      0.092
   slew                            658         51
   eco check: kept, no figure worse than before the ECO

In run ``pass8``:

::

   figure                       before      after
   setup_ss_100C_1v60            0.052      0.102
   hold_ss_100C_1v60             0.317      0.395
   setup_ff_n40C_1v95            4.073      4.048
   hold_ff_n40C_1v95             0.053      0.089
   slew                             82          1
   capacitance                       0          0
   eco check: kept, no figure worse than before the ECO

It upsized 25 drivers and put 7 repeaters on routed paths (57 cells added,
208 nets routed again). The one pin left, ``wire24511/A`` at 0.503 ns in
sign-off's extraction, is a write-bus repeater whose net runs round bank 0,
driven by a ``buf_12`` that the ECO did not touch because the net was under
the limit before the ECO's incremental route moved its neighbours.

Run ``pass9`` repeated this run from a clean clone of commit ``1b2c35b``,
whose ECO sized for 0.48 ns. Up to the ECO it gave the same figures (82 pins,
setup +0.052 ns). Its ECO upsized 53 drivers and put 20 repeaters on routed
paths (70 cells added, 320 nets routed again), and its check kept it with 2
pins left, ``wire24395/A`` at 0.53 ns and ``wire24511/A`` at 0.50 ns in the
flow's extraction, setup +0.122 ns. Both are write-bus nets round a bank. The
run was stopped there, the 0.48 ns target was taken back, and the write-bus
nets now get 50% and then 40% at global route (commit ``442eb7d``).

IHP level
~~~~~~~~~

The IHP level now has a database, the unplaced synthesized netlist
(``make build/curacao_dfc_ihp/1_synth.odb``), and gatesim, equiv, rtl,
structure and crossings judge it (run ``ihp-level``). The checks that need a
floorplan, supply nets, routing or a GDS stay on rows that start with
``tool:``, each quoting the line that the command printed.

In run ``pass8`` the IHP level passed lock, design, size, structure, equiv,
crossings, bench, coverage, gatesim (24 of 24), rtl, mutants (27 of 30, 19 of
20), goals and record, 13 in all against 7 in ``pass7``. The rows kept in
``signoff/pending`` quote, for example::

   ir run error openroad exited with 1: [ERROR RCX-0081] Die Area for the block has 0 size, or is undefined!
   drc run error the configuration has no files.gds (the final layout with its cells)

What failed or went unchecked
-----------------------------

* Electrical stays open on one pin at ss (0.503 ns). The larger write-bus
  margin (commit ``442eb7d``) came after this run and is not in it.
* The ``scan_in`` wires got longer with the new chain order (1,205 um at
  worst), under the slew limit.
* Cell area is 449,484 um2, 3.5% over run ``pass5``'s 434,135 um2, from the
  15% margin on every net at global route. No area recovery after repair
  (downsizing on paths with slack) was tried.
* Runs ``crossings`` and ``margins`` started from release 1.0's global
  placement and ran at 4 and 3 threads. ``pass8`` ran at 8 threads from
  synthesis; its placement gave the same figure as theirs (WNS -1.238 ns on
  the placement estimate), which we did not compare cell by cell.
* Run ``flow_trial`` did not finish its global route, so its comparison
  rests on a short probe route on both databases.
* The tt corner of the clock-net check takes the ss wire values, since the
  platform's layer RC covers ss and ff only.
