Runs pass11 and pass12: release 1.3
===================================

Release 1.3 holds the bank stop through the core reset (Curacao-DFC
specification, Clocks, resets and modes). The block was laid out again from
its sources (runs ``pass11`` and ``pass12``), and engineering change 1 was
made again on the new routed block (runs ``eco1-t13`` and ``eco1-r13``).

The core reset synchronizer
---------------------------

Before the change the stop flop took the synchronizer's second stage alone.
A pulse of ``rst_n`` sampled low at a single edge then released the stop at
edge 4, the edge at which the internal core reset asserts, so the banks were
selected again in the cycle in which the reset's clear travels through the
core to the bank inputs, and sampled them at edge 5. Static timing does not
bound that path: OpenSTA times through the clear arcs only with
``sta_preset_clear_arcs_enabled``, which neither the flow nor sign-off sets.

The stop flop now takes the second stage and the reset flop's next state,
so it stays set while the reset is asserted and both are released at the
same edge (edge 5 for the one-edge pulse). An immediate assertion in the
synchronizer, judged at each falling ``clk`` edge, requires the stop to be
active whenever the reset is.

``signoff run signoff/curacao_dfc.toml --only design,bench`` with the
assertion on the old synchronizer (run ``t22-before``)::

   FAIL  bench        15 of 16 items passed, 20 s
           fail run/test=core_reset: %Error: dfc_reset_sync.sv:71: Assertion failed in curacao_dfc_tb.dut.u_core_reset_sync: 'assert' failed.

The failure lies at 348,375 ns, at the pulse seen at a single edge in the
``core_reset`` run. The same command on the mended synchronizer (run
``t22-after``, commit ``ad3b2c6``) passed 16 of 16 items, and lock, design,
bench, coverage and mutants on that commit (run ``t22-function``) passed,
with 27 of 30 mutants caught and 19 of 20 in control logic. One survivor is
new in the sample, the shape unit's row 1 taken as hit in the first-row
search. At 8 PPC it is equivalent, and the verification plan lists it with
the others.

Run pass11
----------

Run ``pass11`` is ``make gds synth-ihp sta-ihp
build/curacao_dfc_ihp/1_synth.odb THREADS=8`` on a clean clone of
``ad3b2c6`` beside a link to the locked limits, with an empty build folder,
then ``make signoff THREADS=8 SIGNOFF_RECORD=1`` on ``bed724a`` in the same
clone (documents only, so no stage was redone). The synthesized netlist has
39,231 cells (39,440 in release 1.1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (ss_100C_1v60)
   * - placement
     - 8.0 + 4.2 + 1.1 min
     -
   * - clock tree, repair, shift hold
     - 1.3 + 0.7 + 0.4 min
     -
   * - global route
     - 9.7 min
     - no overflow; WNS +0.049 ns, hold +0.096 ns at ff
   * - detailed route
     - 20.6 min
     - no violation; WNS +0.127 ns and 77 pins over the slew limit in the
       flow's extraction
   * - ECO
     - 6.4 min
     - kept: setup +0.127 ns, 77 -> 2 slew pins
   * - final, GDS
     - 1.2 min
     -

Sign-off on the sky130 level::

   FAIL  electrical   17 of 19 items passed, 227 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst _43903_/A1 0.501 ns (at most 0.5), _43901_/Y 0.501 ns (at most 0.5)
   SIGNOFF FAIL curacao_dfc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack passed all 48 items. The two pins are one net: o22ai_1 ``_43901_``
drives pin A1 of ``_43903_``, 12 um away. Before the ECO ``_43903_`` was an
o21ai_2 whose output was over the limit. The ECO's sizing made it an
o21ai_4, which raised the load on ``_43901_`` to just under 0.5 ns on the
extraction of the route, and legalisation then moved ``_43903_`` by 5.4 um
and the net was routed again, which gave 0.501 ns on the new extraction.
Raising the sizing rounds from three to ten changed nothing here (the rounds
ended after the third with no change). The ECO now sizes and places
repeaters to 0.49 ns and sets the SDC's 0.5 ns back before its timing repair
and its check (commit ``8eb4ef7``).

Run pass12
----------

Run ``pass12`` is a copy of run ``pass11``'s build in a clean clone of
``8eb4ef7``, where ``make gds THREADS=8`` redid the ECO, final and GDS
stages alone (the ECO script's content had changed), followed by ``make
signoff THREADS=8 SIGNOFF_RECORD=1`` and ``make handoff THREADS=8``.

The ECO's check::

   figure                       before      after
   setup_ss_100C_1v60            0.127      0.126
   hold_ss_100C_1v60             0.376      0.477
   setup_ff_n40C_1v95            4.092      4.089
   hold_ff_n40C_1v95             0.074      0.097
   slew                             77          0
   capacitance                       0          0
   eco check: kept, no figure worse than before the ECO

It upsized 33 drivers (25 pins left at 0.49 ns) and put 7 repeaters on
routed paths (22 cells added, 174 nets routed again).

Sign-off's last lines::

   SIGNOFF PASS curacao_dfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN curacao_dfc_ihp (not signed off): 12 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable on both levels because the run wrote its
figures, which ``runs/signoff.csv`` now holds. Every other check of the IHP
level that passed in release 1.1 passed again, and its open rows are the
pending ``tool:`` rows.

.. list-table:: Sign-off figures, release 1.1 (pass10) and release 1.3 (pass12)
   :header-rows: 1

   * - Figure
     - pass10
     - pass12
   * - verdict (sky130)
     - PASS, 30 checks
     - PASS, 29 checks (record written)
   * - pins over 0.5 ns at ss, tt, ff; worst at ss
     - 0, 0, 0; 0.489 ns
     - 0, 0, 0; 0.477 ns (a bank address pin)
   * - setup at ss, hold (ns)
     - +0.145, +0.087
     - +0.126, +0.064 (at ff)
   * - synthesized cells, cell area (um2)
     - 39,440, 453,026
     - 39,231, 453,396
   * - routed wirelength (um)
     - 2,899,333
     - 2,885,382
   * - power (mW)
     - 133.93
     - 133.54
   * - IR drop
     - 0.24%, 4.41 mV
     - 0.17%, 3.07 mV
   * - clock pin slew at tt, port skew
     - 126 ps, 0.315 ns
     - 128 ps, 0.259 ns
   * - DRC, LVS
     - clean, 10 of 10
     - clean, 10 of 10
   * - mutants, coverage
     - 28/30 and 19/20, 429 of 430 branches
     - 27/30 and 19/20, 431 of 432 branches
   * - IHP: cells, setup at slow, hold at fast
     - 32,718, +4.856 ns, -0.242 ns
     - 32,602, +4.855 ns, -0.242 ns

``make check-own`` (inside ``make signoff``)::

   PASS scan_shift: every scan_out repeats its scan_in after exactly its chain's length, chains of 584/584/584/584/584/584/584/583 flops
   PASS reset_xprop: no control output unknown from the fourth edge of reset on, from each of 16 power-up states, 118 core and 36 ring samples, 0 unknown
   PASS utilization: die 3667.6 x 1833.8 um, starting utilization 48.02 %, now 50.85 %
   PASS clock_tree: clk 4.09-4.79 ns skew 0.70 ns, ring_clk 4.65-4.66 ns skew 0.01 ns, banks at most -0.167 ns after their capture flops
   PASS clock_nets: 876 tree nets, worst 0.376 ns at ss
   PASS targets: 24 scan clock gates on scan_en, 17 RTL files shared by both kits

``make handoff`` passed every check: the abstract (70 pins west, 66 east,
20 north, 20 south, 34 met5 straps per supply on the 54.4 um pitch), the
layout against it, and both timing models, whose port slack lies within
2 ps of flat timing at ss_100C_1v60 and 1 ps at ff_n40C_1v95.

The picture is ``runs/final_pass12.png`` and the congestion map after
global route ``runs/congestion_pass12.png``.

What failed or went unchecked
-----------------------------

* ``clk``'s skew in the own check grew from 0.50 ns (``pass10``) to
  0.70 ns, under the limit of 1.0 ns. The tree was not compared branch by
  branch with release 1.1's.
* Hold at ff is +0.064 ns, 23 ps less than in release 1.1.
* The path from the core reset's clear to the bank inputs is still not
  timed, since OpenSTA leaves the clear arcs out by default. The banks are
  now deselected while it settles, for every length of the pulse, and no
  check bounds that path otherwise.
* Trial ``eco1-m13``'s mending steps were run by hand with the Makefile's
  commands, on trial ``eco1-t13``'s database; the whole chain in one
  ``make eco1-all`` (run ``eco1-clean13`` below) built the same netlist, and
  its sign-off was not waited for.
* The 16 PPC configuration was not built or run in these runs.

Engineering change 1 on the new block
-------------------------------------

Trial ``eco1-t11`` is ``make eco1-all THREADS=8 ECO1_THREADS=8`` at
``bed724a`` with run ``pass11``'s final database as the start. Its function
and IHP checks passed, and its layout sign-off failed only ``frozen``, whose
``except`` list still named release 1.1's removed gates (433 names that match
no change); electrical and slack passed.

Trial ``eco1-t13`` is the same command at ``8eb4ef7`` on run ``pass12``'s
final database. Function (bench 16 of 16, coverage, mutants, the change's
three faults) and the IHP reference (bench, coverage, gatesim, mutants)
passed. The layout sign-off failed ``frozen`` for the same reason and
``electrical`` with 10 pins on two nets::

   fail slew/func/ss_100C_1v60: 10 pins over; worst eco1_load_128/A 0.5909 ns (at most 0.5), ECO1_DIODE_29/DIODE 0.5909 ns (at most 0.5)

Both nets run about 180 um from the new logic to the ECO's buffers among the
base block's loads. On the last sizing pass's database, extracted again
(``6_eco1_sized.odb``), the first read 0.587 ns behind a ``buf_4`` repeater
that pass 3 had placed, which no later pass judged; the second read
0.443 ns, and after its antenna diode and the full reroute that the diode
takes its wire capacitance rose from 79.4 fF to 104.7 fF and its slew to
0.555 ns. Neither driver had filler beside it to grow into.

From ``c2691de`` on, ``make eco1-layout`` runs a mending pass of the sizing
stage on the antenna stage's result, extracted again, and then the antenna
stage once more. Trial ``eco1-m13`` ran those steps by hand with the
Makefile's commands on trial ``eco1-t13``'s database (which the first
antenna stage writes as ``6_eco1_finished.odb``)::

   eco1: eco1_repeater_p4_026520 sky130_fd_sc_hd__buf_12 on eco1_iso_net_308 (driver eco1_repeater_p3_026518), 46.2 um from the driver
   eco1: eco1_repeater_p4_126521 sky130_fd_sc_hd__buf_12 on eco1_iso_net_306 (driver eco1_iso_306), 35.4 um from the driver
   eco1: antenna check 1, 0 pins over their ratio

then ``make eco1-gds eco1-compare eco1-picture eco1-checks eco1-signoff`` at
``c2691de``. Sign-off passed every check but ``frozen`` (release 1.1's
names), ``goals`` (release 1.2's counts) and ``record`` (release 1.2's
figures). ``make eco1-plan`` then wrote the configuration of ``ddc26fa``
from that run.

Run ``eco1-r13`` is ``make eco1-signoff ECO1_RECORD=1`` at ``ddc26fa`` on
the database of trial ``eco1-m13``::

   SIGNOFF PASS curacao_dfc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check passes all 8 items and the goals pass; ``record`` is not
applicable because the run wrote its 16 figures, now in ``runs/signoff.csv``.

.. list-table:: Engineering change 1, release 1.2 (eco1-rel) and release 1.3 (eco1-r13)
   :header-rows: 1

   * - Figure
     - eco1-rel
     - eco1-r13
   * - cells added, removed, resized, moved
     - 1,738, 449, 0, 0
     - 1,538, 357, 0, 0
   * - nets rerouted
     - 3,558
     - 3,194
   * - setup at ss, hold (ns)
     - +0.114, +0.091
     - +0.111, +0.045
   * - pins over 0.5 ns at ss, tt, ff
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (um2), wirelength (um)
     - 466,052, 3,044,617
     - 465,426, 3,022,612
   * - power (mW)
     - 134.04
     - 133.63
   * - ``clk`` skew (own check; sign-off's figure)
     - 0.68 ns
     - 0.70 ns; 0.76 ns
   * - scan chains
     - 586 x 7, 585 x 1
     - 586 x 7, 585 x 1

The picture of the changed block is ``runs/eco1_r13.png``.

Run ``eco1-clean13`` is ``make eco1-all THREADS=8 ECO1_THREADS=8
ECO1_RECORD=1`` on a clean clone of ``c2691de`` with run ``pass12``'s final
database as the start, whose copy ``build/eco1/src`` was brought to
``ddc26fa`` (the patch, the patched review table and the layout
configuration) while its function checks ran, since ``make`` copies it once.
Its layout stages ended with a final netlist (``6_eco1.v``) identical byte
for byte to trial ``eco1-m13``'s, and the same comparison report
(``eco1_compare.rpt``) and ``eco1:`` lines of the mending pass and the second
antenna stage. Its sign-off had not finished when this record was written.
