Run eco-pass7: the ECO stage on run pass7's routed block
========================================================

Run ``eco-pass7`` takes run ``pass7``'s ``6_2_route.odb`` and its two extractions,
and runs the ECO stage, the extraction of both corners and the ECO check as the
Makefile's ``6_3_eco.odb`` and ``6_3_eco_check.rpt`` targets do, at
``THREADS=4``. The ECO script is that of commit ``ca01bac``. Run
``pass7`` itself ran at ``THREADS=8``.

Why the check rejected the ECO
------------------------------

The 50 slew pins of run ``pass7`` sit on 22 nets. We read each net's driver
and its extracted wire load at ss_100C_1v60 from ``6_2_route.odb``.

.. list-table:: Slew nets of run pass7 before the ECO
   :header-rows: 1
   :widths: 34 10 26 30

   * - Nets
     - Pins
     - Driver
     - Wire
   * - 14 write-bus repeater nets (``net23493``, ``net24100`` and others)
     - 14
     - ``buf_12`` (9), ``buf_16`` or ``clkbuf_16`` (5)
     - 184 fF to 236 fF, about 1,000 um to 1,270 um of route on a span of
       510 um to 625 um
   * - ``scan_out[5]``, ``[6]``, ``[7]``
     - 3
     - ``buf_16``
     - 192 fF to 242 fF, span about 1,270 um
   * - ``delaynet_27_clk`` (clock tree)
     - 4
     - ``clkbuf_16``
     - 371 fF, span 2,451 um
   * - ``u_tree_engine.result_pending``
     - 10
     - ``sdfrtp_2``
     - 45 fF, fan-out 9
   * - ``_32109_``
     - 6
     - ``nand2_4``
     - 109 fF, fan-out 5
   * - ``_00124_``
     - 12
     - ``mux2_8``
     - 177 fF, fan-out 12, 0.503 ns

The repeater nets run round a bank, so their route is about twice their
pins' span. In run ``pass7`` the ECO's ``repair_design`` ran on the extracted
block with ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.`` A net that the resizer makes has no extraction, and the only other
load it knows is the liberty's ``Small`` wire load, under 1 fF. It inserted
60 ``wire`` repeaters and sized them for that load: 23 of them are
``clkbuf_1`` or ``clkbuf_2``, and on the new extraction they drive up to
160 fF. The new cells were not legalised far away (184 cells moved, 79 um at
most, 1,034 um in all), so the fault is the load, not the placement. The worst
slews after that ECO were on its own repeaters:

::

  wire25494/A                             0.50    3.09   -2.59 (VIOLATED)
  wire27669/X                             0.50    3.08   -2.58 (VIOLATED)
  ...
  wire27669/X                             0.08    0.17   -0.09 (VIOLATED)

and the worst setup path passed ``wire27611`` (``clkbuf_1``, new) on its way to
``u_fetch.lb_rd_en[7]``. The detailed route also changed nets that the ECO
never touched: of 48,067 such nets, 458 changed their extracted load at ss
by more than 1 fF and 72 by more than 5 fF (20 fF at most, both ways),
because the router rips up neighbours of the rerouted nets.

What the ECO does now
---------------------

``repair_design`` is gone from the stage. Each slew or capacitance net that
is not in the clock tree first has its driver raised one size, for up to
three rounds, because a resized cell keeps its route and its extraction stays
valid. A net still over its limit then takes one ``buf_12`` at the global-route
guide that lies as far from the driver as from the loads, so the repeater
stands on the routed detour and not on the bank. Setup repair is limited to
sizing (``-sequence sizeup``). Hold repair, the port registers' clock buffers
and the locked legalisation are as before.

Result
------

The check kept the ECO. Its report, ``6_3_eco_check.rpt``:

::

  figure                       before      after
  setup_ss_100C_1v60            0.136      0.138
  hold_ss_100C_1v60             0.323      0.367
  setup_ff_n40C_1v95            4.021      4.021
  hold_ff_n40C_1v95             0.057      0.101
  slew                             50          6
  capacitance                       0          0
  eco check: kept, no figure worse than before the ECO

.. list-table:: Run pass7's ECO against run eco-pass7, each on its own extraction
   :header-rows: 1

   * - Figure
     - Before (pass7 route)
     - pass7 ECO
     - eco-pass7 ECO
   * - setup, ss (ns)
     - 0.136
     - -0.045
     - 0.138
   * - hold, ff (ns)
     - 0.057
     - 0.102
     - 0.101
   * - slew pins
     - 50
     - 79
     - 6
   * - capacitance pins
     - 0
     - 5
     - 0
   * - ECO route DRC (``6_3_eco_drc.rpt``)
     - \-
     - 0
     - 0
   * - cells added, nets routed again
     - \-
     - 91, 472
     - 40, 105

The stage's own lines were ``eco: 12 drivers upsized, 28 slew pins left``,
``eco: 13 repeaters on routed paths``, ``[INFO RSZ-0032] Inserted 18 hold
buffers.``, ``max displacement 10.4 u`` and ``eco: 40 cells added, 105 nets
routed again``. The first detailed route left two antenna nets, which one
round of ``repair_antennas`` cleared. The stage took 1,011 s.

Four of the six pins left are on the clock-tree net ``delaynet_27_clk``
(``clkbuf_16``, 371 fF), which the ECO leaves alone. The other two show the
router's effect on neighbours. ``wire24075/A`` (0.55 ns) had its driver raised
to ``buf_16``, and its wire then grew from 187 fF to 206 fF in the reroute.
``wire24237/A`` (0.500 ns) was not in run ``pass7``'s list and crossed the
limit on a rerouted wire of 187 fF.


What was not done
-----------------

The ECO ran once on run ``pass7``'s block, and sign-off was not run on its
result, so the figures above are the flow's own STA on the flow's own
extraction. The new repeaters' nets are still timed with the wire load while
the ECO runs, and only the check after extraction sees their real load. The
clock-tree net ``delaynet_27_clk`` is left to the clock tree stage. The
router's changes to untouched neighbours remain, and the ECO does not limit
them.
