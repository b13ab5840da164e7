Run eco1-layout: engineering change 1 on a routed block of release 1.1
=====================================================================

Engineering change 1 adds the ``MARGIN`` register (12 flops behind the clock
gate ``u_regs.u_margin_gate``) and the near-tie compare in the tree engine
(run ``eco1-function``). This run puts the change into the routed and filled
database of run ``pass8`` (commit ``d0abade``, the first closing run of
release 1.1; the release itself is run ``pass10``) as a layout ECO. No start
cell moves, and only the nets that the change touches are given to the
router. Everything ran at commit ``2b1536f`` at ``THREADS=4``, from a copy
of run ``pass8``'s ``6_final.odb``, ``6_final.def`` and ``6_final.v`` in
``build/eco1/start``. It has to be repeated on run ``pass10``'s database.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Does
   * - ``eco1-synth``
     - the patched copy (``eco1-src``) through the project's ``synth.tcl``
       with ``KIT=sky130``, into ``build/eco1/synth``
   * - ``eco1-diff``
     - ``eco/eco1_diff.py``: the netlist change against release 1.1's
       ``6_final.v``, written as ``build/eco1/eco1_patch.tcl`` with a report
   * - ``eco1-layout``
     - ``eco/eco1_layout.tcl`` on the start database: new cells placed in
       filler, scan splice, clock leaf, filler replaced, then the incremental
       route of the changed nets into ``6_eco1.odb`` (did not finish, below)
   * - ``eco1-placed``
     - the same script with ``ECO1_STOP=placed``: stops after writing
       ``6_eco1_placed.odb``, ``6_eco1_placed.v`` and ``eco1_changes.txt``,
       before any wire is removed
   * - ``eco1-timing``
     - ``eco/eco1_timing.tcl`` on the start and on the placed ECO, in both
       modes, with the placement estimate
   * - ``eco1-compare``
     - ``eco/eco1_compare.py`` on the two DEFs (cells added, removed, resized
       and moved, nets rerouted), then ``eco/eco1_signoff.py``, which writes
       ``eco/curacao_dfc_eco1_layout.toml`` from it, and ``signoff validate``
   * - ``eco1-signoff``
     - ``signoff run eco/curacao_dfc_eco1_layout.toml --only
       frozen,goals,placement -j 4`` in the patched copy, into
       ``build/eco1/signoff/layout``

The synthesis and ``eco1_diff.py`` first ran by hand with the settings of
``eco1-synth`` and ``eco1-diff``, and so did the route attempt (run
``eco1-layout``). Run ``eco1-placed`` is the placed database from a copy of
the script stopped before the route, followed by ``make eco1-compare``,
``make eco1-signoff`` and ``make eco1-timing``. ``make eco1-placed`` then
rebuilt the placed database from the patched sources, through synthesis and
``eco1_diff.py``, with the figures below.

Netlist change
--------------

A flat resynthesis renames every gate, so ``eco1_diff.py`` matches the two
netlists by function. Both are simulated from the same values on every
register output, macro output and input port, keyed by register name, so
each net gets a signature of 12,288 bits. The values come in segments:
uniform, sparse and dense bits, small integers on every bus (so that address
compares such as ``access_addr == 3`` are hit), and a segment where single
flops are mostly clear, so that idle conditions that AND many clear flops
hold. ``test_mode`` is held low.

A register input whose signature differs, or whose cone holds a new register,
is changed. Its cone in the new netlist is copied back to nets whose
signature some old net has, with three rules: a net with fewer than 1 in 64
ones or zeros is never a cut point, since a rare decode would match any
near-constant net; a net whose cone holds a new register is never a cut
point; and a clock net is never one. Where several old nets carry the same
signal (buffered copies), the layout script takes the one whose driver lies
nearest the new cell. The copied cones and the reconnections are then
applied to the old netlist in Python and simulated against the new netlist
on fresh values, which must agree on every register input and output port.

Two registers came out of the resynthesis under another name of an
equivalent bit, and were matched by their input signatures::

   eco1_diff: new register u_moments.path[1].column_y[3]$_DFF_P_ is old register u_shape.mask[7]$_DFF_P_
   eco1_diff: new register u_moments.path[1].sum_x[0]$_DFF_P_ is old register u_moments.path[1].sum_xx[0][0]$_DFF_P_

.. list-table:: Netlist change (run eco1-layout, ``build/eco1/eco1_diff.rpt``)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - registers added
     - 12 ``u_regs.margin[*]`` and the clock gate ``u_regs.u_margin_gate.u_cell``
   * - register inputs changed
     - 16: ``u_regs.core_rdata[11:0]``, ``u_regs.core_status[1:0]``,
       ``u_result.out_word[14]``, ``u_result.spare_word[14]``
   * - logic cells copied
     - 1,347 (399 ``nand2_1``, 229 ``nand3_1``, 109 ``a21oi_1`` the largest
       groups)
   * - cut points into release 1.1's nets
     - 474
   * - register inputs and ports compared on the patched netlist
     - 5,999, all equal

Most of the 1,347 cells are the twelve 14-bit compares of the tie flag, which
sit beside the argmax and take the class sums' next-state nets from release
1.1 as cut points. The patched synthesis has 937 cells more than release 1.1's (40,377 against
39,440). The copy is larger than that difference, because it keeps the new
netlist's own structure back to each cut point, and the 185 old gates that it
replaces are removed apart.

Placement, scan and clock
-------------------------

``eco1_layout.tcl`` reads the start database, loads the router's guides
(``global_route -start_incremental``), creates the new cells and sets every
cell of release 1.1 to ``LOCKED``. A cell's target is the mean position of
its input drivers, taken in order from the cells whose inputs are already
placed. Free space is the filler alone: each row's runs of filler are kept as
intervals, and a cell goes into the nearest run that holds it with one filler
site either side, so that a new cell never abuts a real cell and no npc.2
pair can form. No legaliser runs, and ``check_placement`` and the project's
npc check pass on the result. The new flops take their scan twins
(``dfrtp_1`` to ``sdfrtp_1``).

The filler under each new cell and its two spare sites is removed, and the
rest of each removed filler's span, with the holes of the removed gates, is
filled again with ``fill_8`` to ``fill_1`` named ``ECO1_FILLER_*``. Every
other filler stays.

Each scan chain is traced back from its ``scan_out``. A new flop goes into one
of the shortest chains, in front of that chain's ``clk`` flop nearest to it,
and takes that flop's scan enable net. The ``ring_clk`` flops at the head of
chain 7 count in its length and never take a new flop. The new clock gate's
``CLK`` joins the leaf of the nearest existing clock gate, and its 12 flops
hang on its ``GCLK``.

The run's own lines (run ``eco1-layout``, with the gate still at
``sdlclkp_1``, which is why it placed two fill sites more than run
``eco1-placed``)::

   eco1: 1360 cells placed, furthest 50.5 um from its fanin's mean
   eco1: u_regs.u_margin_gate.u_cell joins clock leaf clknet_leaf_7_clk of u_regs.g_scale\[1\].u_scale_gate.u_cell
   eco1: 185 dead cells removed
   eco1: flops per chain before 584 584 584 584 584 584 584 583
   eco1: u_regs.margin\[6\]$_DFF_PN0_ spliced into chain 0 ahead of u_desc_queue.g_slot\[8\].data\[27\]$_DFF_P_, 898.3 um away
   eco1: 12 scan flops spliced, flops per chain after 586 585 586 585 586 585 585 585
   eco1: 1929 fillers taken out, 3299 placed under ECO1_FILLER_
   eco1: 1360 cells added, 185 removed, 2032 nets routed again

Keeping the chains within one flop forces every chain to take at least one
new flop, and the chains are vertical slices of the block, so the splices into
chains 0, 1, 2 and 7 run 378 um to 898 um from ``u_regs``. They only carry
scan data at 20 MHz.

Route
-----

The route did not finish, so there is no routed ECO database. The first run
crashed in the incremental global route after 1,068 s::

   Signal 11 received
    2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

That run destroyed the nets that the removed gates left without pins while the
router still held them as changed nets. The script now destroys them only after
``global_route -end_incremental``, and the second run got through the global
route in 790 s (``[INFO GRT-0009] rerouting 2215 nets``, ``Routed nets:
3675``). Its detailed route then reported::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 10058 violations.
       Completing 90% with 28127 violations.
       elapsed time = 00:15:45, memory = 5941.35 (MB).

and was stopped at 41 minutes, still in its first iteration, because it
could not converge in the time left. The violations were not analysed. We
suspect the pin access of 1,360 cells in the crowded rows around the tree
engine and ``u_regs``, each with only one filler site either side.

Because of that, ``make eco1-placed`` (the same script, stopped before any
wire is removed) gives the database that the checks below use. Extraction,
sign-off timing and the neighbour count of the router were not run.

Cells, nets and the frozen check
--------------------------------

``eco1_compare.py`` compares the DEFs of the start and of the placed ECO
(run ``eco1-placed``):

.. list-table:: Cells against release 1.1 (run eco1-placed)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Count
   * - cells added (12 flops, 1 clock gate, 1,347 gates)
     - 1,360
   * - cells removed (release 1.1's tie, read-back and status gates)
     - 185
   * - cells resized, cells moved
     - 0, 0
   * - filler removed, filler added as ``ECO1_FILLER_*``
     - 1,929, 3,297
   * - nets given to the router
     - 2,032

``eco/curacao_dfc_eco1_layout.toml`` is written by ``eco/eco1_signoff.py``
from that comparison. It includes the locked limits, is named
``curacao_dfc-eco1``, takes the start configuration's modes, macro, scan,
latch and crossing entries, and keeps placement, clock tree, pins, pin order,
outline and the layers met5 and via4 against the start database. The goals
are no cell moved, exactly 1,360 cells added and 185 removed, and at most
2,032 nets rerouted. The last is the count of nets that the ECO gives to the
router, and lacks the neighbours that the router moves, because no routed
trial exists.

Three trials of ``signoff run ... --only frozen`` on the placed database
shaped the exception list:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``except``
     - Result
   * - removed filler, ``ECO1_FILLER_*``, the clock gate, removed gates
     - ``fail listed: 1931 frozen.except names that match no change``
   * - clock gate and removed gates, with ``clock_tree`` kept
     - ``fail clock_tree: 12 changes: u_regs.margin[0]$_DFF_PN0_ (added) ...``
   * - as above and ``u_regs.margin*``
     - ``PASS frozen 8 of 8 items passed``

So sign-off's placement item does not count filler, and an exception that
matches nothing fails. The removed and added filler is therefore not in the
list. It is counted in the table above instead. The clock gate and its 12
flops are the clock tree's changes.

``make eco1-signoff`` then ran ``frozen``, ``goals`` and ``placement`` on the
placed database (with the gate at ``sdlclkp_4``) and the committed
configuration. The target exits with sign-off's failure::

   PASS  placement    4 of 4 items passed, 96 s
   PASS  frozen       8 of 8 items passed, 142 s
   ERROR goals        8 of 11 items passed, 0 s
   SIGNOFF FAIL curacao_dfc-eco1 (not signed off): 2 passed; failed: goals; ...

The eight goal items that passed are the ECO's own (cells moved 0, cells
added 1,360, cells removed 185, nets rerouted 0 of at most 2,032) and the
locked die area. The three errors are the locked limits' bench goals, whose
checks the ``--only`` list leaves out. ``nets_rerouted`` is 0 only because
the placed database keeps its old wires, so that goal is untested.

Timing, slew and power
----------------------

With no routed database, both databases were timed with the placement
estimate for every net (``estimate_parasitics -placement``), in both modes,
by ``make eco1-timing`` (run ``eco1-placed``). The start's figures here
are not sign-off's, which were measured on extracted wires.

.. list-table:: Placement estimate, start against placed ECO (run eco1-placed)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - ECO, placed
   * - setup, func, ss_100C_1v60 (ns)
     - +0.003
     - -6.904 (TNS -35.614)
   * - tie flag (``u_result.out_word[14]``), func, ss (ns)
     - +1.319
     - -6.654
   * - hold, func, ss and ff_n40C_1v95 (ns)
     - +0.227, +0.034
     - +0.189, +0.021
   * - setup and hold, shift, ss (ns)
     - +22.358, +0.227
     - +22.358, +0.189
   * - slew pins, capacitance pins
     - 0, 0
     - 3,840, 122
   * - power, func, ss, default activity (W)
     - 0.144
     - 0.145

The copied cells keep the drive strengths that synthesis chose for the new
netlist's loads, and nothing sizes them for the loads they meet here. Of the
3,840 slew pins, 2,969 are on ``eco1_*`` cells. The tie flag's path shows it:
a ``nand2_1`` drives 91 fF in 1.69 ns, and the release 1.1 inverter at the
cut point (``_36470_``, ``inv_1``) now drives 13 loads in 1.29 ns. The new
part of the path costs about 7.7 ns, against the 1.3 ns of slack that the
exact-tie flag had. With the gate still at ``sdlclkp_1`` the late
``MARGIN`` clock also gave hold slack of -0.990 ns at ss, which the larger
gate removed. The review's finding E3 (the new paths timed at ss on the patched database) is
therefore run only on the estimate, and fails.

Clock tree
----------

The project's own clock-tree check (``make check-clock-tree`` with
``CHECK_DB`` on the placed database, placement parasitics) failed on the
first placed ECO, where the new gate kept synthesis' ``sdlclkp_1``::

   MISS: clk: 5.843 ns over CLK_INSERTION_LIMIT_NS = 5.500 ns
   MISS: clk: 1.664 ns over CLK_SKEW_LIMIT_NS = 1.000 ns

The gate drives its 12 flops with no tree below it, so the script now takes
it at ``sdlclkp_4``. With that, on release 1.1 and on the placed ECO:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Database
     - ``clk`` insertion, skew
     - Result
   * - release 1.1
     - 4.18 to 4.69 ns, 0.51 ns
     - ``PASS clock_tree``
   * - placed ECO
     - 4.18 to 4.93 ns, 0.75 ns
     - ``PASS clock_tree``

Sign-off's ``clocks`` check and the own clock-net check were not run.

Scan check
----------

``flow/checks/scan_chains.tcl`` now also collects every flop that the chains
pass and compares them with every flip-flop of the netlist (cells
``sky130_fd_sc_hd__*df*``). A flop in no chain or in two fails the check, and
``scan_shift.sh`` prints the line. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Netlist
     - Result
   * - release 1.1's ``6_final.v``
     - ``flops: 4671 in the chains, 4671 in the netlist``, pass
   * - the same with ``u_regs.access_addr[0]`` bypassed in its chain
     - ``FAIL scan_chains: 1 flops of the netlist in no chain, first
       {u_regs.access_addr\[0\]$_DFF_PP_ (sky130_fd_sc_hd__sdfxtp_4)}``
   * - the placed ECO's ``6_eco1_placed.v``
     - ``flops: 4683 in the chains, 4683 in the netlist``, lengths
       586 585 586 585 586 585 585 585, pass

The bypass was made by a short script of ours on a copy of the netlist, and
is not in the project. Only the chain trace ran, not the Verilator shift
simulation of ``scan_shift.sh``.

Not done
--------

- The detailed route, so no routed or filled ECO database, no extraction of
  either mode on it, and no count of the neighbouring nets that the router
  moves. ``make eco1-layout`` runs the route and did not finish it.
- No sizing or repair of the new cells, which leaves the tie flag 6.654 ns
  late on the estimate and 3,840 slew pins.
- ``equiv`` (patched netlist against the resynthesized patched RTL) and
  ``rtl`` were not run. The netlist change rests on simulation signatures:
  a cut point whose function differs from its old twin only on states that
  none of the 12,288 vectors reached would go unseen, and only ``equiv``
  would catch it.
- Sign-off's ``clocks`` check and the own clock-net check were not run on the
  ECO, and the own clock-tree check ran only with placement parasitics.
- The own scan check's shift simulation was not run on the ECO netlist.
