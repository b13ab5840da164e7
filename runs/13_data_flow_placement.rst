Placement along the data flow
=============================

In run ``pass7`` the placer packs the datapath into one cluster east of the
band's centre (pictures ``final_pass7.png`` and ``congestion_pass7.png``), so
the western line-buffer banks' read and write wires, the scan wires and the
port wires run up to 2 mm. Run ``flow_trial`` tested whether placement
regions that follow the data flow shorten them. It is not adopted. Apart
from the port wires and the bank read paths, the regions made every figure
worse, and global routing no longer converges.

The run took pass7's power-grid database (``3_pdn.odb``) and ran placement
(global with timing-driven weights, repair, detail), the clock tree (tree,
repair, shift with the shift constraints) and global routing, with the
Makefile's environment and ``THREADS=4``, on the scripts of release 1.0
with the regions of ``flow/trials/regions.tcl`` laid in the global step of
``place.tcl`` before ``global_placement``. That step is kept as
``flow/trials/place_regions.tcl``, which lays the same regions around the
flow's current global step. Neither trial script is part of the flow. Pass7
ran the same stages at 8 threads.

Regions
-------

Global placement sources ``regions.tcl`` after scan replacement. Every box is
computed from the bank outlines: the band lies between the bank rows, the
line-buffer centre is the midpoint of columns 0 to 3, and the tree column and
the gap between top banks 6 and 7 (below the ring pins) follow from the tree
banks and those two banks. Boxes keep 40 um channels between them. Each
region has one group of type INCLUSIVE.

.. list-table::
   :header-rows: 1
   :widths: 16 44 26 14

   * - Region
     - Members (name prefix)
     - Box (um)
     - Cells
   * - capture_0 to 3
     - ``u_fetch.captured`` word of bank 0 to 3, along its read edge
     - 683 x 60, y 480 to 540
     - 32 each
   * - capture_4 to 7
     - the same for banks 4 to 7
     - 683 x 60, y 1,294 to 1,354
     - 32 each
   * - west
     - ``u_line_writer`` except ``lb_wr_``, ``u_desc_queue``
     - 10 to 390, 717 to 1,117
     - 834
   * - centre
     - ``u_fetch``, ``u_line_writer.lb_wr_``
     - 1,323 to 1,623, 767 to 1,067
     - 365
   * - features
     - ``u_contrast``, ``u_shape``, ``u_moments``, ``u_hog``
     - 1,663 to 2,896, 717 to 1,117
     - 2,074
   * - ring
     - ``u_ring``
     - 2,045 to 2,345, 1,157 to 1,274
     - 82
   * - tree
     - ``u_tree_engine``, ``u_feature_vector``
     - 2,936 to 3,469, 717 to 1,117
     - 587
   * - result
     - ``u_result``
     - 3,509 to 3,657, 767 to 1,067
     - 135

In the flat netlist only registers and clock gates keep their unit's name, so
the 4,333 members are all registers and clock gates. The other 35,000 cells
(all the combinational logic) stay free.

Results
-------

Slack is at ss_100C_1v60 and hold at ff_n40C_1v95. The pass7 column is read
from its own reports and logs, except the last block, which comes from the
same probe route on both databases (see below).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - pass7
     - flow_trial
   * - HPWL at the end of global placement
     - 2,068,570 um
     - 3,180,103 um
   * - I/O nets HPWL
     - 88,796 um
     - 30,272 um
   * - buffers inserted by placement repair
     - 5,642
     - 9,332
   * - worst / total setup slack after placement (ideal clocks)
     - -1.327 / -32.469 ns
     - -4.779 / -269.027 ns
   * - wirelength and overflow of the placement route estimate
     - 3,496,347 um, 0
     - 4,804,628 um, 0
   * - worst / total setup slack after clock-tree repair
     - +0.120 / 0.000 ns
     - -0.503 / -6.092 ns
   * - worst hold after clock-tree repair
     - 0.090 ns
     - 0.098 ns
   * - first route of ``global_route.tcl``
     - 3,619,519 um, 0 overflow after 18 extra iterations (66 s)
     - not converged after 19 of 50 extra iterations (17 min), stopped
   * - full ``global_route.tcl`` (GRT-0018 after the last route)
     - 3,714,849 um
     - not reached
   * - probe route: wirelength, total overflow
     - 3,611,853 um, 7
     - 6,167,123 um, 4,326
   * - probe route: worst gcell (congestion map)
     - 104%
     - 193%
   * - probe route: worst / total setup slack
     - -0.392 / -2.466 ns
     - -1.829 / -115.141 ns
   * - probe route: worst hold
     - 0.063 ns
     - -0.116 ns
   * - probe route: worst bank read slack (banks 0 to 7)
     - +4.083 ns (bank 2), +4.592 to +5.394 for the others
     - +5.413 ns (bank 2), +5.494 to +5.565 for the others
   * - probe route: slew violators
     - 1,510 pins
     - 4,794 pins

The full global-route script did not finish in the time available. Its
first route in the trial was still removing overflow after 19 extra
iterations (17 minutes), where pass7's converged after 18 iterations in
about a minute, so the run was stopped. A probe route replaces it for the
comparison: ``global_route -allow_congestion -congestion_iterations 10``
with the script's layers and reserves on the clock-tree database, and the
timing read at the global-route estimate with no repair. Pass7's figures in
that block come from the same probe on its own ``5_cts.odb``. Bank read
slack is the worst over both corners. The probe's congestion report for the
trial:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            592239        223156           37.68%             7 /  1 / 603
   met2            662415        229806           34.69%             1 /  7 / 1859
   met3            628085        182403           29.04%             7 /  1 / 702
   met4            465945         97717           20.97%             1 /  6 / 1162
   Total          2348684        733082           31.21%            16 / 15 / 4326
   [INFO GRT-0018] Total wirelength: 6167123 um
   [WARNING GRT-0115] Global routing finished with congestion.

Cause
-----

The placer in this OpenROAD build treats a region as a fence both ways,
whatever its type. Group members stay inside the box, and the top-level
placement fills every box with dummy cells (22,297 in this run), so the free
cells are pushed out of it. The placement picture (``place_flow_trial.png``,
run ``flow_trial``, detail step) shows the result. Each box is nearly empty,
its registers line the inside of its edges, and their combinational logic
forms a ring outside. Every net between a register and its logic crosses the
box edge, and the features box alone is 1.2 mm wide. HPWL rose by 54%, and
repair added 3,700 more buffers to drive the longer nets. The ring of logic
round the features and tree boxes then crowds the band's centre, as the
probe route's overflow and the congestion picture show
(``congestion_flow_trial.png``, run ``flow_trial``, probe route).

The placement picture is the detail step's own image, scaled to 1,000 pixels
wide. The congestion picture was made by ``congestion_map.py`` from the
probe route's segments.

The worst paths moved to the tree engine's node loop (``u_tree_bank_1``
``addr0[3]``, -5.38 ns before clock-tree repair against -1.83 ns in pass7),
because its registers and the feature vector sit in the tree box while the
32:1 selects and compares are outside it.

The one gain is on the bank read paths. With each capture word in a strip
along its bank's read edge, ``dout1`` drives the capture flop on the worst
read path without a wire buffer, and the worst read slack rose from +4.08 to
+5.41 ns. The read paths
had margin in pass7 already, so this does not help closure.

Two tool behaviours had to be worked around or were seen in the log:

* The placer charges every soft blockage in the core to each region's own
  area. With the gap blockages (202,415 um2) the tree box came out 159% full
  (GPL-0301). The gap blockages are therefore lifted for global placement and
  laid again after it. Global placement then left 142 cells in the gaps,
  where pass7 left none.
* The timing-driven net weights were taken at the first Nesterov iteration
  (GPL-0101 ``Iter: 1, overflow: 0.412``), against iteration 314 in pass7.
  The trigger apparently reads the overflow of the region placements, which
  start low. The weights therefore came from the initial placement.

Recommendation
--------------

Regions as set up here are not adopted, and the flow's ``place.tcl`` does
not read them. A second trial would need the combinational
cells in the groups as well (for example each free cell assigned to the
unit of the registers it connects to, or synthesis that keeps the unit
names), or a placer whose regions are soft. The capture strips alone gain
1.3 ns of read slack that pass7 does not need, so they are not worth a
trial of their own.

What failed or went unchecked
-----------------------------

* ``global_route.tcl`` was not completed on the trial, so the two repair
  rounds, antenna repair and the final GRT-0018 line are missing. The
  probe-route figures stand in for them, with the probe run on pass7's
  database as well.
* Detailed routing, extraction and sign-off were not run.
* The probe route was a short script outside the project (a
  ``global_route -allow_congestion -congestion_iterations 10`` with timing
  read straight after it), which is not committed.
* The first two probe attempts crashed in ``get_property`` on a timing path
  (signal 11) after the route, apparently because a second
  ``find_timing_paths`` call freed the first call's paths. The probe reads each slack before the next
  call.
* Pass7 ran at 8 threads and the trial at 4, so small differences can also
  come from the thread count.
