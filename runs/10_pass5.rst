Run pass5: closing run from a clean checkout
============================================

Run ``pass5`` is ``make signoff THREADS=8`` on a clean clone of commit
``8ad787a`` with an empty build folder: every stage from the Makefile, no step
by hand. The clone was brought up to later commits while it ran. Up to the
detailed route those commits changed no input of a stage that had run or was
running. The ECO stage ran on ``58006c9``, after a first start on ``83d82ee``
that was stopped (below), and the final stage on ``270b074``. The sign-off
command ran on ``ee83ff6`` and again on ``6fc3538``, whose changes are the
pending list and the recorded figures. Stages are stamped by the content of
their inputs, so a clean clone of ``6fc3538`` rebuilds the same stages.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (ss_100C_1v60)
   * - synthesis
     - 1 min
     - 39,376 cells; register arrays keep their element names
   * - floorplan, grid
     - 0.4 min
     - frozen outline, 48.01% utilization
   * - placement
     - 10 + 5 + 1.5 min
     - WNS -1.239 ns on the raised placement estimate
   * - clock tree, repair, shift hold
     - 1.3 + 1.1 + 0.5 min
     - WNS -0.024 ns, hold +0.084 ns at ff, shift hold +0.100 ns at ff
   * - global route
     - 4 min
     - no overflow; WNS -0.052 ns, hold +0.101 ns at ff
       (picture ``congestion_pass5.png``)
   * - detailed route
     - 24 min
     - no violation, no antenna fault after its repair rounds
   * - ECO
     - 31 min
     - rejected by its check (below); the final stage took the routed database
   * - final, GDS
     - 2 min
     - WNS +0.126 ns at ss, hold +0.061 ns at ff (max rules at both corners)

Clock tree
----------

The tree builder balanced the gated branches itself, and the flow added a
trunk repeater on ``clk`` (753 um from the pin to the tree's root) and three
on ``ring_clk``, 29 buffers at the slow register leaves and 5 at the banks'
write clock pins. Every bank's read clock then led its earliest capture flop.
At the end of the stage the ``clk`` registers arrived 3.73 to 4.98 ns after the
pin at ss with the SDC's derates (placement parasitics), with no clock pin
over 0.25 ns of slew. The spread is larger than the 0.80 ns of the
non-timing-driven trial placement, because the raised clock wire estimate
made the tree builder's own imbalance larger.

ECO
---

The routed block met setup and hold before the ECO; only slew failed::

   eco before: setup_ss_100C_1v60 0.126 hold_ss_100C_1v60 0.380 setup_ff_n40C_1v95 3.965 hold_ff_n40C_1v95 0.078 slew 918 capacitance 0

With margins of 20% the repair counted 3,921 slew violations, resized 3,504
cells and added 466 buffers, so 10,819 nets were routed again. The ECO's own
check on its extraction::

   figure                       before      after
   setup_ss_100C_1v60            0.126     -0.065
   hold_ss_100C_1v60             0.380      0.381
   setup_ff_n40C_1v95            3.965      3.979
   hold_ff_n40C_1v95             0.078      0.091
   slew                            918        464
   capacitance                       0         15
   eco check: rejected, the ECO made the block worse: setup_ss_100C_1v60 fell from 0.126 to -0.065 ns, capacitance rose from 0 to 15 pins

The check first stopped the flow, as written. The final stage was then made
to take the routed database whenever the check rejects the ECO (commit
``270b074``), and the run went on from there. The first start of the ECO
stage had delayed the result output gate's clock, since the gate's enable
comes from ``res_ready``; it was stopped and the stage restarted after
``58006c9`` left clock gates out of the port registers.

Sign-off
--------

The first sign-off pass of the run was stopped after its timing checks,
because three pending rows (setup, port skew, clock pin slew) had nothing
left under them, which fails a check by itself. The rows were removed
(``ee83ff6``) and ``make signoff`` was started again; the flow's stages were
up to date and it went straight to the sign-off command. That whole run
ended::

   SIGNOFF FAIL curacao_dfc (not signed off): 26 passed; failed: drc, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (3192.94, 991.70) in curacao_dfc
   fail slew/func/ss_100C_1v60: 918 pins over; worst scan_out[4] 0.8606 ns (at most 0.5), _46357_/A2 0.7911 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 1 pins over; worst scan_out[4] 0.5841 ns (at most 0.5)
   figures: ... power_mw=133.23 period_ns=12.5 setup_slack_ns=0.12595 hold_slack_ns=0.078221 ...

``record`` failed because ``runs/signoff.csv`` still held the figures of run
``pass3``; they were renewed from this build with ``--record`` on the checks
that give them (``6fc3538``). The npc.2 marker lies where an ``o21ai_0``
abuts an ``and2_0`` (``_36413_`` and ``_36491_``); the flow pads only
``conb_1`` at legalisation. It stands in ``signoff/pending`` with that cause.
With the renewed figures and that row, the sign-off command ran again on the
same build, on both levels as ``make signoff`` runs it::

   OPEN  drc          3 of 4 items passed, 1837 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN curacao_dfc (not signed off): 27 passed; open: drc, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN curacao_dfc_ihp (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: lock, frozen, rebuilt, levels, faults

The sky130 figures: setup +0.126 ns and hold +0.078 ns (worst over modes and
corners), power 133.2 mW at the workload, 39,440 cells from synthesis,
434,135 um2 of cells, 2.88 m of wire. Bench interval 48 cycles, 0 dropped,
latency 94. Mutants 28 of 30 and 19 of 20 (survivors: the ring side's
synchronizer first stage without reset, the fetch's read issue stuck at 1,
the moments unit's ``closing[1]``); on the IHP level 27 of 30 and 19 of 20,
with the IHP tree wrapper's read enable during writes as the third survivor.
Lock is not applicable in a clone outside the project's folder, where the
locked copy cannot be found.

.. list-table:: Sign-off by class, run pass3 against run pass5
   :header-rows: 1

   * - Class
     - Run pass3
     - Run pass5
   * - setup at ss (func)
     - -2.742 ns, 72 endpoints
     - +0.126 ns
   * - hold at ff (func)
     - -0.028 ns
     - met (+0.078 ns worst)
   * - hold in shift
     - -0.184 ns at ss
     - met
   * - slew at ss
     - 1,122 pins
     - 918 pins (open)
   * - capacitance
     - 22 pins
     - 0
   * - port registers from the mean
     - 0.925 ns
     - within 0.5 ns
   * - clock pin slew at tt
     - 269 ps, 463 pins
     - within 150 ps
   * - rtl registers
     - 344 differ
     - all matched
   * - DRC
     - clean
     - 1 npc.2 marker (open)
   * - power
     - 126.0 mW
     - 133.2 mW

Own checks and hand-off
-----------------------

``make check-own`` on the final database. Its make stopped at the clock tree
check, and ``make check-targets`` was then run on its own.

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
       50.56% after routing
   * - clock_tree
     - FAIL: ``clk`` 3.57 to 4.74 ns, skew 1.17 ns against 1.0 ns;
       ``ring_clk`` 4.02 to 4.04 ns; every bank leads its earliest capture
       flop by at least 0.165 ns
   * - targets
     - PASS: 24 scan clock gates on ``scan_en``, 17 RTL files shared by both
       kits

``make handoff`` on the same database passed every check: the abstract's
pins on their edges (70 west, 66 east, 20 north, 20 south), the GDS against
the abstract (201 met4 and 34 met5 supply shapes per net), and both timing
models within 20 ps of the flat port slack (worst 18 ps at ss, on
``ring_in_*`` setup).

Slew: three attempts
--------------------

Slew at ss is the one class of sign-off that stays open on the routed block.
Three approaches were tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Slew pins over 0.5 ns at ss
     - Setup at ss (ns)
     - Outcome
   * - ECO with a whole new global route
     - ``pass3``
     - 1,122 (sign-off)
     - -2.742
     - the block was routed again and got worse
   * - ECO with incremental routing, margins of 20%
     - ``pass5``
     - 918 before, 464 after
     - +0.126 before, -0.065 after
     - rejected by the ECO's check
   * - repair at global route with margins of 20%, no ECO
     - trial ``grt-margin``
     - 123
     - +0.020
     - not in the flow yet

The trial took the clock tree database of run ``pass5`` through the global
route stage with ``repair_design -slew_margin 20 -cap_margin 20`` in place of
the plain call, then the detailed route stage and extraction at both corners,
from copies of the stage scripts at 4 threads. On its own extraction it gave
setup +0.020 ns and hold +0.073 ns at ff, 123 pins over the slew limit and
none over capacitance. Run at a different thread count, it is not a result
of the flow; it shows that the slew repair belongs before routing, where the
raised estimates now see the wires, and is the change for the next run.
