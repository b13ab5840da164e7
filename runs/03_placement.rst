Placement
=========

Run ``place`` took commit ``95c3495`` (8 pixels per cycle) through
``make place THREADS=8``: synthesis, floorplan, power grid, global placement
with scan replacement and stitching, repair, and detailed placement, with the
sky130 ``func`` constraints and both corners loaded. Timing below is at
ss_100C_1v60 with placement parasitics, ideal clocks, 5% derates and 0.375 ns
of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-first (``6b8ed94``, 16 PPC)
     - place (``95c3495``, 8 PPC)
   * - synthesized cells
     - not kept
     - 39,459
   * - worst setup slack
     - -2.891 ns
     - -0.128 ns
   * - total negative slack
     - -14.747 ns
     - -0.128 ns
   * - utilization at the floorplan, after placement
     - 48.06%, 50%
     - 48.04%, 49%
   * - global-route overflow (estimate)
     - 0
     - 0
   * - scan flops, chains
     - 6,190 in 8 chains of 773 or 774
     - 4,660 in 8 chains of 582 or 583
   * - run time (synthesis to detailed placement)
     - about 29 min at 4 threads
     - about 23 min at 8 threads

Cause and fix. In the first placement every failing path started at an
input port: ``desc_data`` into the queue's resolution compare and ``pix_sof``
into the writer's 13-bit line count, after input delays of 5.6 and 5.0 ns.
Synthesis had folded the late markers into the carry chains. The writer now
forms ``W + 1`` and ``W + 2`` from the register and lets the markers select,
and the queue captures the descriptor with the writer state of its transfer
cycle and resolves it from registers in the next cycle. Port timing is
unchanged and the testbench passes unchanged.

The one path still failing is the tree engine's node loop, the stage that the
plan already named as the tightest:

.. code-block:: text

   Startpoint: u_tree_engine.node_word[27]$_DFF_P_
   Endpoint: u_tree_bank_0.u_macro (falling edge-triggered flip-flop clocked by clk)
      ...   4 x buf_2 fan-out of the feature index         2.5 ns
      ...   32:1 select, compare, next address             5.9 ns
      ...   7 wire buffers to addr0[5] of tree bank 0      2.1 ns
   12.150   data arrival time
   -0.128   slack (VIOLATED)

The logic sits in one block east of the band's centre (see the picture), so
the next-address wire runs about 1.4 mm to tree bank 0 in the north-east
corner. This is within the 0.63 ns that the trial allows. For the clock-tree
stage we will keep the engine between its two banks (a region or a placement
guide) and clone the feature-index fan-out, rather than change the RTL.

Checks on this database. ``flow/scripts/check_floorplan.tcl`` passed (5,157
checks, 0 misses: utilization, 2:1 outline, bank rows, orientations and gaps,
blockages, pin sides, eight chains within one flop, routing layers). On a
copy with ``u_bank_2`` turned to R180 it exited 1 with ``MISS: bank
u_line_buffer.u_bank_2.u_macro is R180, not R0``. ``signoff run --early`` on
this database and on the IHP netlist of the same commit is recorded in the
table of runs.

What failed or went unchecked. 612 pins exceed the 0.5 ns slew limit by at
most 0.09 ns (scan outputs and the tree bank's ``web0``), because repair runs
before legalization only. The gaps between bank columns are 38.6 um at this
netlist size, below the plan's 45 um, because the smaller netlist gives a
smaller core. Hold, clock skew and IR drop were not analysed at this stage.
