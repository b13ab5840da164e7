Curacao-DFC integration notes
=============================

Curacao-DFC is delivered to the chip as a hard block on sky130hd, one per
512-pixel lane, four to a chip on one configuration ring. It takes the pixel
and descriptor streams on its west edge, returns results on its east edge,
joins the ring on its north edge and takes clock, resets and scan on its south
edge. The ports and the ring protocol are specified in the Curacao-DFC
interface, and the physical plan in the Curacao-DFC floorplan.

The figures below come from run ``pass10`` (Curacao-DFC run records, run
pass10), the release run of version 1.1, where a sentence or table names it,
and from run ``pass7`` (release 1.0) elsewhere. Release 1.1 added a buffer
at every port pin and a mouth buffer for each north and south port, which
moves the port timing by about one buffer delay, so the tables named
``pass7`` below are release 1.0's. The sign-off verdict and the items still
open are in the README.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/curacao_dfc/handoff``, with the logs and intermediate files of their
checks under ``handoff/checks``. Nothing there is committed. The target fails
when any check fails.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Check in ``make handoff``
   * - ``curacao_dfc.gds``
     - routed layout with the cells' and banks' layouts merged in, streamed
       from the final DEF
     - outline inside the abstract's, ten banks, every met4 and met5 supply
       pin of the abstract present as a shape of its net
   * - ``curacao_dfc.lef``
     - abstract: outline, signal pins, supply pins on met4 and met5,
       obstructions on li1 to met4
     - read into an empty database with the technology LEF, instantiated,
       placed, and every pin held to its edge and layer
   * - ``curacao_dfc_ss_100C_1v60.lib``, ``curacao_dfc_ff_n40C_1v95.lib``
     - functional-mode timing models, each written in its own session from
       the SPEF of its corner
     - every timed port's setup and hold slack through the model, in a
       wrapper netlist, against flat timing of the same database
   * - ``curacao_dfc.v``
     - final netlist with the scan chains
     -
   * - ``curacao_dfc_ss_100C_1v60.spef``, ``curacao_dfc_ff_n40C_1v95.spef``
     - parasitics of the final database, with the kit's maximum and minimum
       extraction rules
     - read by the flat timing above
   * - ``curacao_dfc.func.sdc``, ``curacao_dfc.shift.sdc``
     - sky130 constraints of both modes
     - read without a warning by the flat timing (functional mode)
   * - ``curacao_dfc_ihp.v``, ``curacao_dfc_ihp_slow_1p08V_125C.rpt``
     - IHP reference netlist and its post-synthesis timing report
     - ``make sta-ihp``, which fails on negative setup slack or an
       unconstrained point
   * - ``curacao_dfc_ihp.func.sdc``, ``curacao_dfc_ihp.shift.sdc``
     - IHP constraints of both modes
     - read by ``make sta-ihp`` (functional mode)

Each check was seen to fail once on a bad input. The pin check failed on a
copy of the abstract with ``res_valid`` moved to the west edge (``pin
res_valid is on the edge 'west', planned east``). The layout check failed on
an abstract whose top ``VGND`` strap had been put back on the regular pitch
(``1 VGND pin shapes on met5 are not in the layout``). The model check failed
on a model whose ``res_ready`` setup margins had been raised by 50 ps
(``res_ready setup slack 3.698 ns in the model, 3.749 ns flat``). These runs
used a placed database with its clock tree, before routing.

Hand-off checks on the final database
-------------------------------------

``make handoff`` ran on the final database of run ``pass10`` (Curacao-DFC
run records, run pass10) and every check passed. The abstract's pins and
straps are those of release 1.0, and the models came within 4 ps of flat
timing on every port at ss_100C_1v60 and within 2 ps at ff_n40C_1v95. The
table gives run ``pass7``'s results, which pass10 repeated for the abstract
and the layout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - abstract
     - PASS. 70 pins west, 66 east, 20 north, 20 south, each on its edge and
       layer. 34 met5 straps and 201 met4 shapes per supply net.
   * - layout
     - PASS. The GDS spans the outline, holds the ten banks, and every met4
       and met5 supply pin of the abstract is a shape of its net (201 met4
       and 34 met5 shapes per net, all alike).
   * - model, ss_100C_1v60
     - PASS. Nominal slack within 20 ps of the flat timing on every port
       (worst 17 ps, ``ring_in_*`` setup), and within 5 ps derated on the
       outputs.
   * - model, ff_n40C_1v95
     - PASS. Within 20 ps nominal on every port and within 5 ps derated on
       the outputs.

The mean register arrival was 4.384 ns for ``clk`` and 4.423 ns for
``ring_clk`` at ss_100C_1v60, and 1.655 and 1.650 ns at ff_n40C_1v95. With
the SDC's derates the model is optimistic at the inputs by the margins below,
which the chip must keep on those ports.

.. list-table:: Derated input slack, model less flat, worst per group (run pass7)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - ``pix_*`` inputs
     - 0.443 ns
     - 0.313 ns
     - 0.167 ns
     - 0.116 ns
   * - ``desc_*`` inputs
     - 0.344 ns
     - 0.314 ns
     - 0.121 ns
     - 0.120 ns
   * - ``res_ready``
     - 0.234 ns
     - 0.261 ns
     - 0.086 ns
     - 0.098 ns
   * - ``ring_in_*``
     - 0.439 ns
     - 0.313 ns
     - 0.154 ns
     - 0.115 ns

Outline and pins
----------------

The outline is 3,667.58 x 1,833.79 um (2.000:1), fixed at RTL freeze. The
block must be placed unmirrored (R0), because the pin edges and the supply
straps below assume it, and the abstract declares no symmetry.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - west
     - ``pix_*``, ``desc_*``
     - 70
     - met3
     - beside the central band
   * - east
     - ``res_*``
     - 66
     - met3
     - beside the central band
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 20
     - met2
     - above the gap west of bank column 3
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20
     - met2
     - below the gap west of bank column 2

The block routes its signals on met1 to met4 over its whole area, so the
abstract obstructs li1 to met4 over the outline, and the chip routes no signal
across the block. Met5 carries only the supply straps. The abstract does not
obstruct it, so the chip may cross the block on met5 between the straps.

Supplies and power grid
-----------------------

The block has one 1.8 V domain on the nets ``VPWR`` and ``VGND``. The banks'
``vccd1`` and ``vssd1`` and the cells' ``VPWR``, ``VPB``, ``VGND`` and
``VNB`` pins connect to them inside the block.

.. list-table:: Supply shapes in the abstract and the layout
   :header-rows: 1
   :widths: 12 22 66

   * - Layer
     - Direction
     - Shapes
   * - met5
     - horizontal
     - 34 straps per net, 1.6 um wide, x 10.12 to 3,657.46 um, each net
       every 54.4 um, ``VPWR`` from y 18.24 um and ``VGND`` 5.0 um above it
   * - met4
     - vertical
     - pairs 1.6 um wide every 51.55 um from x 25.34 um (``VGND`` 5.0 um east
       of ``VPWR``), cut 10 um short of every bank, 201 shapes per net
   * - via4
     -
     - every met5 crossing of a met4 strap and of a bank's own met4 supply
       stripe of the same net

Both layers are pins in the abstract. The chip's met5 grid meets the block in
one of two ways. Where it keeps the block's pitch and offset (54.4 um, first
``VPWR`` strap 18.24 um above the block's lower edge), its straps lie on the
block's met5 pins and join them without a via. A chip grid at another offset
must keep its met5 off the block's straps and drops via4 onto the block's met4
pins instead.

All 34 pairs keep the pitch, and the top ``VGND`` strap is centred at
y 1,819.24 um, inside the core.

The block takes 3% of the supply per rail (54 mV at 1.8 V) of static IR drop,
measured from its met5 straps, with each bank taken at 6 mW (estimate).
Sign-off's IR check passed against that limit at run pass7 (0.25%, 4.5 mV),
at 133.9 mW on the sustained workload (about 74 mA per rail). Drops of the chip's grid and
the block's add. If the chip holds the whole path from its pads to 5% of the
supply, which is sign-off's default limit, its own grid may drop at most 2%
(36 mV) between the pads and the block's straps while it carries the block's
current. The bank power is the locked estimate and the banks' internal drop is
not in their abstract, so the block's figure is an estimate.

Clocks and port timing
----------------------

``clk`` runs at 80 MHz and ``ring_clk`` at 25 MHz. The two are
asynchronous and need no phase relation, because the only crossings are
inside the block, through two-flop synchronizers. In scan shift both run at
20 MHz in phase from the tester.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pins. At run pass7 the ``clk`` registers were reached
3.98 to 4.68 ns after the ``clk`` pin at ss_100C_1v60 without derates, a skew
of 0.70 ns, and the ``ring_clk`` registers 4.27 to 4.28 ns after theirs
(``make check-clock-tree``). The mean arrivals with the SDC's derates were
4.384 and 4.423 ns, and 1.655 and 1.650 ns at ff_n40C_1v95. The chip must clock
its registers on these paths at the block's mean arrival, or give up the
difference from its budget. The timing models carry each clock's insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a
chip clock tree can balance against.

.. list-table:: Port budgets (uncertainty 0.375 ns setup, 0.05 ns hold)
   :header-rows: 1
   :widths: 22 14 22 20 22

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
     - Mode
   * - ``pix_*``
     - ``clk``
     - 5.0 ns
     - 7.1 ns
     - func
   * - ``desc_*``
     - ``clk``
     - 5.6 ns
     - 6.5 ns
     - func
   * - ``res_*``
     - ``clk``
     - 6.8 ns
     - 5.3 ns
     - func
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 ns
     - 19.6 ns
     - func
   * - every port
     - both, 50 ns
     - 20 ns (40%)
     - 29.6 ns
     - shift

The budget of a stream applies to both directions, so ``pix_ready`` also has
7.1 ns inside the block, and ``res_ready`` arrives 6.8 ns into the cycle.
The minimum port delays are 0 ns. The registers at the ports lie within
sign-off's 0.5 ns of the mean arrival at every corner in run pass7 (at most
0.361 ns), so the budgets hold as written. The ring passes each byte through
one register, so
between two blocks the ring path is a flop, the chip's wire and a flop, and
the chip must time it for hold against the ``ring_clk`` skew between
neighbouring blocks.

The timing models are of the functional mode, one for each corner, each
written in its own session from that corner's SPEF. The SDC's port drivers
are taken out while a model is written, and the transitions that they give at
the ports are set in their place. A driver's delay would otherwise be counted
into every input arc and again by the chip's own driver, and without the
transitions the clock pins' slew into the block's first clock buffers would be
missing from every arc. Shift-mode timing at the chip needs the netlist and
the SPEF, not the models.

The model writer sets the SDC's derates aside, so a model holds the block's
nominal delays. A chip's derates scale the model's clock-to-output arcs as
they scale the block's own paths, but they never scale its setup and hold
checks. At the inputs the model is therefore optimistic by the block's own
on-chip variation, and the chip must keep that much margin on those ports.
``make handoff`` times every timed port flat on the final database and
through the model in a wrapper netlist, both on the functional SDC with the
port delays moved from the mean register arrival to the clock pins. It fails
when the model's slack differs from the flat one by more than 20 ps, nominal
on any port or with the SDC's derates on an output, and it prints the derated
differences of the inputs.

Resets
------

Both resets are active low and may be asserted asynchronously. The ring
reset takes effect at once and is released two ``ring_clk`` cycles after
``ring_rst_n`` rises. The core reset is synchronized at both edges, so
``clk`` must run for it to act. Counting the first ``clk`` edge that samples
``rst_n`` low as edge 1, the banks are deselected at edge 3 and the core
reset asserts at edge 4. Both are released together at the third edge,
counting the first edge that samples ``rst_n`` high as the first, or at edge
5 after a pulse sampled low at a single edge. With ``test_mode`` high both
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the datapath, counters and registers, so the block comes up
       disabled with zero configuration. Line buffer and tree bank contents
       are kept. While it lasts ``pix_ready``, ``desc_ready`` and
       ``res_valid`` are low and ring accesses are answered with status
       ``0x02``. Descriptors are dropped as unresolved until the first frame
       start after the reset.
   * - ``ring_rst_n``
     - Clears the ring pipeline and any request in flight, and drives
       ``ring_out_valid`` low. The core keeps running.

At power-up we hold both resets low while both clocks run for at least four
cycles of each. The two may then be released in either order. The ring
reset of all four blocks comes from one source and is released while the
controller sends idle cycles, because a block decodes nothing until it has
seen ``ring_in_valid`` low for one cycle, and so every block frames the first
packet alike. Configuration starts once both are released, and the block is
enabled last.

Configuration ring
------------------

The controller's output feeds block 0, each block's ``ring_out_*`` feeds the
next block's ``ring_in_*``, and block 3 returns to the controller. Each block
delays every byte by one ``ring_clk`` cycle, so with no registers of the
chip's own a packet returns four cycles after it was sent. The blocks are
identical and need no strap. A block takes a packet whose hop count reaches
it as 0 and forwards every header with the hop count less one (modulo 16).

.. list-table:: Hop counts on a ring of four
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Hop count sent
     - Hop count returned
   * - block 0
     - 0
     - 12
   * - block 1
     - 1
     - 13
   * - block 2
     - 2
     - 14
   * - block 3
     - 3
     - 15

A returned status of ``0xFF`` means that no block took the packet. A packet
is 20 bytes followed by at least one idle cycle, and an access completes
within its own packet. For example, loading one block's 1,024 tree words
takes 1,024 write packets, at least 21,504 ``ring_clk`` cycles or 0.86 ms.
Tree words and the locked registers are accessed only while the block is
disabled and idle.

Scan
----

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
stitched after placement. At run pass7 seven chains held 584 flops and one
held 583, and chain 7 starts with the ``ring_clk`` flops followed by one lockup
latch. ``scan_en`` high shifts the chains and opens every clock gate.
``test_mode`` high bypasses the reset synchronizers, so the reset ports drive
the flops directly, and must be held high for the whole test. Shift runs at
20 MHz with both clocks in phase. In functional mode the chip holds
``scan_en`` and ``test_mode`` low. Only the final netlist carries the chains,
and ``scan_out`` is tied low in the RTL and the synthesized netlist.

Power
-----

Sign-off's power check gave 133.9 mW at run pass7, with the
activity of the sustained workload (one blob every 48 cycles at full line
rate) and each bank at 6 mW. The bank share, 60 mW, is the locked estimate,
so the total is an estimate too. Four blocks take about 0.54 W.

IHP reference
-------------

The IHP SG13G2 build, ``curacao_dfc_ihp``, is synthesized only. It uses the
same RTL apart from the kit wrappers, with ``RM_IHPSG13_2P_512x32_c2_bm_bist``
for the eight line-buffer banks (port A writes, port B reads),
``RM_IHPSG13_1P_512x32_c2_bm_bist`` for the two tree banks and
``sg13g2_slgcp_1`` for the clock gates. It meets 80 MHz at
``slow_1p08V_125C`` in post-synthesis timing with the same port budgets
(worst setup slack +4.856 ns from ``make sta-ihp`` in run pass7).

Estimates
---------

The sky130 banks have only a typical Liberty view, which sign-off and the
flow use at every corner with a 10% derate. Every figure that involves a bank
read or write (the block's internal setup and hold, and so the claim that the
models' ports sit in front of a closed block) and the bank power rest on it
and are estimates. The models' port arcs themselves pass through no bank.
