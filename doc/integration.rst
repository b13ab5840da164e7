Curacao-DFC integration notes
=============================

Curacao-DFC is delivered to the chip as a hard block on sky130hd, one per
512-pixel lane, four to a chip on one configuration ring. It takes the pixel
and descriptor streams on its west edge, returns results on its east edge and
joins the ring on its north edge. The ports and the ring protocol are
specified in the Curacao-DFC interface, and the physical plan in the
Curacao-DFC floorplan. No layout has been made yet, so every physical figure
here is an estimate until the outline is fixed at RTL freeze.

Outline and pins
----------------

The outline is a rectangle twice as wide as it is tall, sized for 48%
starting utilization with the banks and tap cells counted. The floorplan
stage computes the core from the synthesized cell area and adds about 10 um
on every side for the pins, so the outline changes with the RTL until RTL
freeze and is fixed from then on. The present estimate is a die of
3,750 x 1,888 um around a core of 3,730 x 1,866 um.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Place
   * - west
     - ``pix_*``, ``desc_*``
     - within the central band
   * - east
     - ``res_*``
     - within the central band
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - over the gap west of column 3
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - under the gap west of column 2

Signals use met1 to met4 anywhere over the block, and met5 carries the
supply straps. The chip routes no signal across the block.

Supplies
--------

The block has one 1.8 V domain on the nets ``vccd1`` and ``vssd1``, named as
the SRAM macros' supply pins are. The standard cells' ``VPWR`` and ``VPB``
pins connect to ``vccd1`` and their ``VGND`` and ``VNB`` pins to ``vssd1``.

The block's supply pins are its met5 horizontal straps, 1.6 um wide with each
net every 27.2 um, running over the whole die. The chip's met5 grid shares
them, so its straps over the block must keep that width, pitch and offset.
The block's static IR drop limit is 3% per rail (54 mV at 1.8 V), measured
from these straps. The chip's own drop up to the straps adds to it and must
come out of the chip's share.

Clocks and port timing
----------------------

``clk`` runs at 80 MHz and ``ring_clk`` at 25 MHz. The two are
asynchronous and need no phase relation, because the only crossings are
inside the block, through two-flop synchronizers. In scan shift both run at
20 MHz in phase from the tester.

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
The ring passes each byte through one register, so ``ring_out_*`` comes
straight from flops and ``ring_in_*`` reaches flops through a little logic.
Between two blocks the ring path is therefore short, a flop, the chip's wire
and a flop. The block's minimum port delays are 0 ns, so the chip
must time this path for hold against the ``ring_clk`` skew between
neighbouring blocks.

Resets
------

Both resets are active low, may be asserted asynchronously, and are released
inside the block two cycles of their own clock after the port rises. With
``test_mode`` high the synchronizers are bypassed.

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

After a ring reset a block takes the first valid byte as a header. We
therefore drive ``ring_rst_n`` of all four blocks from one source and release
it while the controller sends idle bytes, so that every block frames the
first packet alike.

Configuration ring
------------------

The controller's output feeds block 0, each block's ``ring_out_*`` feeds the
next block's ``ring_in_*``, and block 3 returns to the controller. Each block
delays every byte by one ``ring_clk`` cycle, and the blocks are identical,
with no strap. A block takes a packet whose hop count reaches it as 0 and
forwards every header with the hop count less one.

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

A packet is 20 bytes, and an access completes within its own packet. For
example, loading one block's 1,024 tree words takes 1,024 write packets,
20,480 ``ring_clk`` cycles or about 0.82 ms. Tree words and the locked
registers are accessed only while the block is disabled and idle.

Scan
----

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of
equal length within one flop and stitched after placement. ``scan_en`` high
shifts the chains and opens every clock gate. ``test_mode`` high bypasses the
reset synchronizers, so the reset ports drive the flops directly. Chain 7
starts with the ``ring_clk`` flops, followed by a lockup latch. Shift runs at
20 MHz with both clocks in phase. In functional mode the chip holds
``scan_en`` and ``test_mode`` low. In the RTL and the synthesized netlist
``scan_out`` is tied low, and only the final netlist carries the chains.

Hand-off views
--------------

The Makefile builds the hand-off views from the final routed database. None
of them has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - View
     - Content
     - State
   * - GDS
     - routed layout of ``curacao_dfc`` on sky130hd
     - not yet built
   * - LEF
     - abstract with the pins, the met5 supply straps as pins and the
       obstructions of met1 to met4
     - not yet built
   * - Liberty
     - timing model of the routed block at ``ss_100C_1v60``,
       ``tt_025C_1v80`` and ``ff_n40C_1v95``
     - not yet built
   * - netlist
     - final Verilog netlist with the scan chains
     - not yet built
   * - SPEF
     - parasitics extracted from the final layout
     - not yet built
   * - SDC
     - constraints for the ``func`` and ``shift`` modes, for each kit
     - not yet built

Note that the SRAM banks have only a typical Liberty model in the PDK, and
sign-off times them with it at every corner. Every timing figure in the
block's Liberty that passes through a bank inherits that estimate.

IHP reference
-------------

The IHP SG13G2 build, ``curacao_dfc_ihp``, is synthesized only. It uses the
same RTL apart from the kit wrappers, with ``RM_IHPSG13_2P_512x32_c2_bm_bist``
for the eight line-buffer banks (port A writes, port B reads),
``RM_IHPSG13_1P_512x32_c2_bm_bist`` for the two tree banks and
``sg13g2_slgcp_1`` for the clock gates. It must meet 80 MHz at
``slow_1p08V_125C`` in post-synthesis timing with the same port budgets.
The reference netlist and its timing report are handed over with the sky130
views, and neither has been built yet.
