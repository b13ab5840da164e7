Run ihp-level: a database for the IHP reference
===============================================

The IHP SG13G2 build of Curacao-DFC is synthesis only, and its sign-off
configuration used to name only the synthesized netlist. In run ``pass7``
that left 21 checks with nothing to read::

   error run: the configuration has no files.odb (the routed database; files.def serves too)

Several of them need no layout at all. ``structure`` and ``crossings`` read
the netlist, and ``equiv`` and ``rtl`` compare netlists, so we now give the
level a database.

Change
------

``flow/scripts/ihp_odb.tcl`` reads the IHP technology LEF, the sg13g2 cell
LEF and the LEFs of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist``, links the synthesized netlist and writes
``build/curacao_dfc_ihp/1_synth.odb``. There is no floorplan and no
placement, so every instance stands at the origin. ``make`` builds it from
``1_synth.v`` and the script (``signoff`` now depends on it), and the
configuration names it as ``files.odb``. The script took 2 s and printed::

   ihp_odb: 32728 instances, 33130 nets

The first run on the database failed ``structure`` on the scan ports::

   fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...

This is how the reference is meant to be. Its netlist has no scan chains,
because only the sky130 back end stitches them, and the RTL ties
``scan_out`` low and leaves ``scan_in`` unread (Curacao-DFC specification,
section Clocks, resets and modes). Both are now listed under ``[[allow]]``
with that reason, and ``structure`` passes.

Run
---

Run ``ihp-level`` used release ``pass7``'s IHP netlist, copied into this
build without synthesizing again, on commit ``cdae516`` with this change.
It made three sign-off runs at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Output folder
     - Command
     - Verdict
   * - ``ihp_trial``
     - full run, before the scan entries and the new pending rows
     - SIGNOFF FAIL (stale pending rows, ``structure``, ``record``)
   * - ``ihp_early``
     - ``--early build/curacao_dfc_ihp/1_synth.v``
     - SIGNOFF PARTIAL, with ``sdc``, ``constrained`` and ``exceptions``
       passed (12,418 timed endpoints, 11 exceptions)
   * - ``ihp_level``
     - full run with the final configuration and pending list
     - SIGNOFF OPEN (below)

No pending row went stale, and the verdict of ``ihp_level`` was::

   SIGNOFF OPEN curacao_dfc_ihp (not signed off): 12 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, rebuilt, levels, faults

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``pass7``
     - Run ``ihp-level``
   * - design, bench, coverage, mutants, size, goals, lock
     - pass (lock N/A)
     - pass
   * - gatesim
     - open, ``final/build`` has no database
     - pass, 24 of 24 items
   * - equiv
     - open, no database
     - pass, 6 of 6 items
   * - rtl
     - open, no database
     - pass, 7 of 7 items, 6 of 17,636 compare points on random cycles
   * - structure
     - open, no database
     - pass, 7 of 7 items, the 16 scan ports listed
   * - crossings
     - open, no database
     - pass, 11 of 11 items
   * - placement, macros, grid, routing, antenna
     - open, no database
     - open, no placement, supply nets or routing
   * - power, ir, corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions
     - open, no database
     - open, extraction stops on the unplaced database
   * - drc, lvs
     - open, no database
     - open, no GDS
   * - record
     - pass
     - open, four new figures not recorded

Note that ``equiv`` here compares the netlist with the same netlist read back
from the database, so it shows only that the database holds the synthesized
netlist. The proof that counts for the reference is ``rtl``, which compares
it with the RTL. Its six unproved points (in ``u_hog``) rest on 64 random
runs of 20,000 cycles with no difference.

Open rows
---------

The rows below stay in the pending list. Each check that needs a layout
still cannot judge a synthesis-only level, and printed:

.. list-table::
   :header-rows: 1

   * - Row
     - Printed line
   * - placement
     - ``signoff itself failed (ZeroDivisionError('float division by zero'))``
   * - macros:inside
     - ``10 macros are not placed inside the die``
   * - macros:overlap
     - ``327225 overlaps``
   * - macros:supply/*
     - ``u_line_buffer.u_bank_0.u_macro/VSS! is on no supply net`` (30 pins
       over both SRAM kinds)
   * - grid:nets
     - ``2 kinds of supply net are missing: POWER, GROUND``
   * - grid:pins
     - ``65466 supply pins are on no net of their kind``
   * - routing:opens
     - ``33120 of 33130 signal nets open``
   * - routing:rules
     - ``the layout holds no routed net; give the database from after detailed routing``
   * - antenna
     - ``Error: the layout has no routed net``
   * - power, ir, corners:run, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions
     - ``[ERROR RCX-0081] Die Area for the block has 0 size, or is undefined!``
   * - drc, lvs
     - ``the configuration has no files.gds (the final layout with its cells)``

These are tool rows. The LEF, Liberty and model items of ``macros``, the
``ports`` item of ``grid``, the ``inside`` and ``shorts`` items of
``routing`` and the six corner items of ``corners`` pass and are not
covered by a row. ``make sta-ihp`` still stands in for setup timing (+4.856
ns at slow_1p08V_125C, run ``pass7``), and the early run for the three
constraint checks.

We tried whether a die area alone would let the timing checks run. With a
scratch copy of the database given a 1,500 um square die, all eight timing
checks stopped one step later with ``extraction found no routed net``. The
level's database was left without a die area.

``record`` fails on figures that the level measured for the first time::

   fail listed: 4 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, wire_length_um

They read 510,330 um2 of cell area and 0 for the die, the core and the wire
length of the unplaced database. They are not recorded yet, and
``curacao_dfc_ihp:record:listed`` holds them as a plain open row until they are.

Not run
-------

``make signoff`` was not run. The new rule was run once through ``make``,
and synthesis was not repeated. IHP timing still rests only on
``make sta-ihp``, with ideal clocks and no wires.
