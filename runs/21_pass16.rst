Runs pass16, eco1-t14 and eco1-r14: release 1.4, the antenna repair in the delivered block
=====================================================================================

Release 1.3's GDS holds 38 nets over the technology LEF's side-area ratio
(run ``relG``, record ``runs/20_pass14.rst``). The flow repairs them since
``397cad1`` (run ``pass15``), but the delivered block is the one that carries
engineering change 1, and that change had been made only on release 1.3's
base block. These runs lay the base block out once more from its sources,
make the change on it with the change's patch and scripts as they are, plan
the change's sign-off configuration from that trial and sign both off.

Run pass16: the base block
--------------------------

``make gds THREADS=8`` in a checkout of ``da07b25`` with an empty build
folder. The working tree then differed from ``da07b25`` only in files that no
flow stage reads: a comment in ``flow/checks/checks.mk``, the new
``eco1-removals`` target in the Makefile and ``eco/eco1_removals.tcl``. The
flow took 69 minutes. Then the IHP level (``signoff run
signoff/curacao_dfc_ihp.toml -j 4``, alone while the flow ran), ``make
signoff THREADS=8``, which runs both levels and ``make check-own``, and
``make handoff``::

   SIGNOFF PASS curacao_dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN curacao_dfc_ihp (not signed off): 13 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, rebuilt, levels, faults

``record`` passes on both levels (18 of 18 and 10 of 10 items): every figure
equals the one recorded from run ``pass15`` in ``runs/signoff.csv``, so the
flow at ``397cad1`` repeats that run from a clean build. The same figures
follow: setup +0.113 ns at ss, hold +0.061 ns at ff, no pin over the slew
limit, 133.54 mW, 453,334 um2 of cells, 2,887,802 um of wire, IR drop 0.17%,
clock pin slew 127 ps at tt, port skew 0.274 ns, coverage 100% of lines and
431 of 432 branches, mutants 27 of 30 and 19 of 20. The final database holds
1,744 antenna diodes, and the ECO stage split 61 nets (``eco: 61 nets with
diodes split`` in its first round, none in the second).

The IHP level's ``tool:`` rows were run again with ``signoff`` 1.6d and each
failed with the line that its row quotes.

``make check-own`` (inside ``make signoff``)::

   PASS scan_shift: every scan_out repeats its scan_in after exactly its chain's length, chains of 584/584/584/584/584/584/584/583 flops
   PASS reset_xprop: no control output unknown from the fourth edge of reset on, from each of 16 power-up states, 118 core and 36 ring samples, 0 unknown
   PASS utilization: die 3667.6 x 1833.8 um, starting utilization 48.02 %, now 50.85 %
   PASS clock_tree: clk 4.09-4.79 ns skew 0.70 ns, ring_clk 4.65-4.66 ns skew 0.01 ns, banks at most -0.167 ns after their capture flops
   PASS clock_nets: 876 tree nets, worst 0.376 ns at ss
   PASS targets: 24 scan clock gates on scan_en, 17 RTL files shared by both kits
   PASS antenna_gds: no net over the metal side-area ratio on li1 met1 met2 met3 met4 met5 in build/curacao_dfc/6_final.gds, 189 s

``make handoff`` passed every check: the abstract (70 pins west, 66 east, 20
north, 20 south, 34 met5 straps per supply at the 54.4 um pitch), the layout
held to it, and both timing models, whose nominal port slack lies within
2 ps of flat timing at ss_100C_1v60 and 1 ps at ff_n40C_1v95 (the check's
limit is 20 ps). The hand-off GDS is the base block's final GDS, which the
antenna measurement above passes.

The picture is ``runs/final_pass16.png`` (the flow's final picture, reduced
to 1,200 pixels and 128 colours).

Trial eco1-t14: engineering change 1 on the base block
------------------------------------------------------

``make eco1-layout eco1-gds eco1-compare eco1-picture THREADS=8`` on run
``pass16``'s final database, with the patch and the ECO scripts of
``da07b25``. The layout ECO's own lines::

   eco1: 361 dead cells removed
   eco1: 16 scan flops spliced, flops per chain after 586 586 586 586 586 585 586 586
   eco1: 367 nets of the base block isolated from their new loads
   eco1: 132 new nets reach cells of the base block through a buffer
   eco1: 1457 cells added, 3208 fillers taken out, 4709 placed under ECO1_FILLER_

The sizing stage's three passes on the route's extraction upsized 104, 8 and
0 new cells and placed 67, 9 and 1 repeaters (setup +0.082, +0.104 and
+0.104 ns on the ECO's own timing). The antenna stage found 49 pins over
their ratio, then 1, then none, and placed 50 diodes. The mending pass on
that result, extracted again, upsized 1 cell and placed 2 repeaters, and the
antenna stage after it found no pin over. The comparison with the base
block's DEF counts 1,586 cells added (the 50 diodes among them), 361 removed,
none resized or moved, and 1,310 nets with other wiring. Sign-off counts
the added cells without diodes: 1,457 + 67 + 9 + 1 + 2 = 1,536.

Sign-off's frozen check alone (``make eco1-signoff ECO1_CHECKS=frozen``),
with the configuration planned from release 1.3's trial, failed as the plan
predicts::

   fail placement: 5 changes: _67308_ (removed), _67316_ (removed), eco_repeater_426180 (removed), wire20417 (removed), wire25917 (removed)
   fail listed: 1 frozen.except names that match no change: eco_repeater_226117

and gave the figures that ``make eco1-plan`` takes: 1,536 cells added, 361
removed, 0 resized, 0 moved, 3,188 nets rerouted.

The plan
--------

``make eco1-plan`` wrote ``eco/curacao_dfc_eco1_layout.toml`` from that
run (committed as ``8cc9aa3``, the commit of release 1.4). Against release 1.3's plan it lists ``_67308_``, ``_67316_``,
``eco_repeater_426180``, ``wire20417`` and ``wire25917`` as removed in place
of ``eco_repeater_226117``, sets the added count to 1,536 (1,538) and the
removed count to 361 (357), and bounds the rerouted nets at 3,348 (3,354).

Every removal that the plan lists is a cell that the change leaves without
loads: ``make eco1-removals`` (in ``make eco1-checks``) reads the plan's
``except`` list, finds each name in the base block's and the changed block's
databases, and for each removed cell checks that every load of its outputs
in the base block is removed too or reads a net of another name in the
changed block, and that no net of its outputs' names reaches an input or a
port there::

   eco1_removals: 365 names listed: 361 removed cells, 1 added cells, 3 patterns
   PASS eco1_removals: each of the 361 removed cells leaves its 443 loads either removed or on other nets, and its output nets reach no input or port

On a bad input, a copy of the changed database with the live cell
``_67306_`` deleted and a copy of the plan that lists it, it failed::

   eco1_removals: _67306_ drove _31431_, which still reaches 1 inputs or ports in the changed block
   FAIL eco1_removals: 1 loads of listed cells still read their nets

Why the counts differ from release 1.3's
----------------------------------------

Release 1.3's base block was built again to compare: run ``relJ`` is ``make
gds THREADS=8`` on a clean clone of ``ddc26fa``, then ``make eco1-placed``
there, which runs the layout ECO of that commit up to its placed database.
It removed 357 dead cells, isolated 367 nets and placed 1,457 cells, as
``eco1-t14`` did, and its removed list differs from ``eco1-t14``'s in the
same six names as the two plans.

Removed, 361 against 357:

* ``eco_repeater_226117`` in release 1.3's base and ``eco_repeater_426180``
  in release 1.4's are the same cell: the ``buf_12`` that the base block's
  ECO stage put after ``_67433_``, ahead of ``wire25781``. The stage numbers
  its cells in the order it makes them, and since ``397cad1`` it makes the
  buffers of the split antenna nets (``eco_antenna_*``) first.
* ``_67308_``, ``_67316_``, ``wire20417`` and ``wire25917`` form the chain
  into ``_67320_/A1``, a gate of the old ``core_rdata[11]`` cone that the
  change replaces. In release 1.3's base the net from ``wire20417`` to
  ``_67320_`` also carries the antenna diode ``ANTENNA_2109``. The layout
  ECO removes a cell only when no input pin is left on its output nets, and
  it counts a diode's pin as one, so it stopped there and left the four
  cells in place, driving only that diode. In release 1.4's base the
  antenna repair put no diode on that net, and the four cells are removed.

Added, 1,536 against 1,538: the placed stage adds 1,457 cells on both bases
(``relJ`` and ``eco1-t14``), so the two cells lie in the sizing stage's
repeaters, which follow the extracted route around the new logic: 79 in
``eco1-t14`` (67, 9 and 1 in the three passes and 2 in the mending pass).
Release 1.3's trial logs were not kept, so its split by pass is not known;
its record names the 2 ``buf_12`` of its mending pass.

The same rule leaves cells in release 1.4's changed block whose only load is
an antenna diode: ``_42600_`` (``a21oi_4``), ``wire24396`` (``buf_8``) and
``wire25918`` (``buf_2``, which drove ``wire25917``), found by listing every
cell of ``6_eco1.odb`` whose outputs reach no input but diodes (the base
block has none but two synthesis leftovers with no load at all, which the
changed block also keeps). They cost area and a little switching power, and
no check fails on them. The plan lists no such cell, and ``make
eco1-removals`` passes.

Run eco1-r14: the change signed off
-----------------------------------

``make eco1-signoff ECO1_RECORD=1`` with the planned configuration, on trial
``eco1-t14``'s database and GDS::

   SIGNOFF PASS curacao_dfc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check passes all 8 items and ``goals`` all 11 (1,536 cells added,
361 removed, 0 resized, 0 moved, 3,188 nets rerouted against a bound of
3,348). ``record`` is not applicable because the run wrote its 16 figures,
which replace release 1.3's ``curacao_dfc-eco1`` rows in
``runs/signoff.csv``. ``lock`` is not applicable in the patched copy under
``build/eco1/src``, beside which sign-off finds no locked limits; the base
block's run passes it.

``make eco1-checks`` on the change's database and GDS::

   PASS scan_shift: every scan_out repeats its scan_in after exactly its chain's length, chains of 586/586/586/586/586/585/586/586 flops
   PASS clock_tree: clk 4.09-4.79 ns skew 0.70 ns, ring_clk 4.65-4.66 ns skew 0.01 ns, banks at most -0.167 ns after their capture flops
   PASS clock_nets: 878 tree nets, worst 0.376 ns at ss
   PASS antenna_gds: no net over the metal side-area ratio on li1 met1 met2 met3 met4 met5 in build/eco1/layout/6_eco1.gds, 180 s
   PASS eco1_removals: each of the 361 removed cells leaves its 443 loads either removed or on other nets, and its output nets reach no input or port

.. list-table:: Engineering change 1, release 1.3 (eco1-r13) and release 1.4 (eco1-r14)
   :header-rows: 1

   * - Figure
     - eco1-r13
     - eco1-r14
   * - cells added, removed, resized, moved
     - 1,538, 357, 0, 0
     - 1,536, 361, 0, 0
   * - nets rerouted
     - 3,194
     - 3,188
   * - setup at ss, hold (ns)
     - +0.111, +0.045
     - +0.104, +0.043
   * - pins over 0.5 ns at ss, tt, ff
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (um2), wirelength (um)
     - 465,426, 3,022,612
     - 465,421, 3,027,025
   * - power (mW)
     - 133.63
     - 133.63
   * - ``clk`` skew (own check; sign-off's figure), port skew
     - 0.70 ns; 0.76 ns
     - 0.70 ns; 0.77 ns, 0.406 ns
   * - antenna diodes, nets over the ratio in the GDS
     - not counted, not measured
     - 1,794 (50 added by the change), 0
   * - excepted endpoints
     - 358
     - 346

The picture is ``runs/eco1_r14.png`` (``make eco1-picture``, reduced to
1,200 pixels and 128 colours), with the change's cells highlighted.

Repeat at ff66e48
-----------------

At ``ff66e48``, on the same databases, ``make eco1-signoff`` without
recording::

   SIGNOFF PASS curacao_dfc-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` passes 18 of 18 items against the committed figures. ``make
eco1`` (the change's function and IHP reference in the patched copy, sign-off
with ``--only``, hence SIGNOFF PARTIAL) passed design, bench (16 of 16),
coverage, mutants and the change's three faults, and on the IHP reference
bench, coverage, gatesim (24 of 24) and mutants.

Not done
--------

* The hand-off views are made from the base block's final database and
  GDS; ``make handoff`` has no target for the changed block, whose GDS is
  ``build/eco1/layout/6_eco1.gds``.
* Via cuts are not measured by the GDS antenna check.
* Three cells of the changed block drive only an antenna diode (above); the
  layout ECO's dead-logic search was not changed, so that the change's
  scripts stay as they are.
* The 16 PPC configuration was not built or run.
