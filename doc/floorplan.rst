Curacao-DFC floorplan
=====================

The block is placed and routed flat on sky130hd. Its ten SRAM banks stand in
two rows of five columns, with their read pins facing a central band that
holds all of the logic. The write pins face outwards onto a channel along the
north and south core edges, and narrow gaps between the columns carry the
routes to the banks' side pins. No layout has been made yet. The figures
below are derived from the LEF and Liberty views in the PDK, the cell
estimate and the locked targets, and those that rest on an estimate are
marked as such.

Bank macro
----------

Every bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um
(0.2845 mm2). Port 0 reads and writes, port 1 only reads. The line buffer
writes on port 0 and reads on port 1. The tree banks use port 0 alone.

.. list-table:: Bank pins in R0 orientation (um from the lower left corner)
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Position
   * - north
     - ``dout1[31:0]``, ``addr1[1:0]``, ``clk1``
     - x 143 to 531, x 592 to 599, x 654
   * - south
     - ``din0[31:0]``, ``dout0[31:0]``, ``wmask0[3:0]``, ``addr0[1:0]``,
       ``addr1[8:7]``
     - x 80 to 530, and x 616 for ``addr1[8:7]``
   * - west
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
     - y 40 to 50, and y 141 to 185 for the address
   * - east
     - ``addr1[6:2]``, ``csb1``
     - y 68 to 97, and y 396 for ``csb1``

Edge pins are met4 on the north and south edges and met3 on the west and
east edges. The supply pins are ``vccd1`` and ``vssd1``. Each has two met4
stripes 1.74 um wide along the west and east edges (``vssd1`` outermost at x
1.4 and 680.0, ``vccd1`` at x 4.8 and 676.6) running nearly the full height,
and met3 stripes along the north and south edges. The LEF obstructs met1 and
met2 over the whole macro and met3 and met4 over 97 to 98% of it, so nothing
but met5 may cross a bank.

.. list-table:: Bank timing (Liberty, typical 1.8 V 25 C, the only corner the PDK provides)
   :header-rows: 1
   :widths: 60 40

   * - Arc or check
     - Value
   * - ``dout0``, ``dout1`` after the falling clock edge, 1.7 to 27.6 fF
     - 0.383 to 0.529 ns
   * - output transition
     - 0.002 to 0.016 ns
   * - setup of address, data, chip select and write enable
     - 0.103 ns
   * - hold of the same
     - -0.056 ns
   * - minimum period, minimum pulse width
     - 1.956 ns, 0.978 ns
   * - input and clock pin capacitance
     - 6.9 fF

Note that the macro gives its read data after the falling edge. Every timing
figure that involves a bank rests on this typical-only model, which sign-off
also uses at the slow and fast corners, so those figures are estimates.

Core size
---------

Utilization counts every instance, banks and tap cells included, over the
core area, and starts at 48%. The core is twice as wide as it is tall:

.. code-block:: text

   A_core = (A_cells + A_taps + A_banks) / 0.48
   W = 2 H,  A_core = W H
   A_taps = k (A_core - A_halos)

Here ``k`` is the share of row area taken by tap cells. A 0.46 x 2.72 um tap
every 28 um of row, which keeps every cell within 14 um of a tap, gives
``k = 1.64%``. Rows stop at a placement halo around each bank (4.6 um at the
sides, 5.44 um above and below), and ``A_halos`` is the banks' area with
their halos, 2.96 mm2. Solving gives
``A_core = (A_cells + A_banks - k A_halos) / (0.48 - k)``.

.. list-table:: Core size estimate
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells, 36,000 at about 12 um2 (estimate)
     - 0.43 mm2
   * - banks, 10 x 0.2845 mm2
     - 2.845 mm2
   * - tap cells (estimate)
     - 0.07 mm2
   * - core
     - 6.96 mm2, 3,730 x 1,866 um
   * - core without taps, for comparison
     - 6.82 mm2, 3,694 x 1,847 um

The floorplan stage computes the core from the cell area of the synthesized
netlist that it reads, so the first synthesis replaces this estimate, and the
outline is fixed at RTL freeze. The core width is rounded so that the gaps
fall on the site grid, and the height to whole rows. The die adds about
10 um on every side for the pins (3,750 x 1,888 um in the estimate).

Banks
-----

.. list-table:: Bank placement
   :header-rows: 1
   :widths: 28 12 12 14 34

   * - Bank
     - Column
     - Row
     - Orient
     - Edge facing the band
   * - line buffer ``j`` (0 to 3)
     - ``j``
     - bottom
     - R0
     - north, read port
   * - line buffer ``j + 4`` (4 to 7)
     - ``j``
     - top
     - MX
     - south after mirroring, read port
   * - tree bank 0
     - 4
     - top
     - R0
     - south, port 0
   * - tree bank 1
     - 4
     - bottom
     - MX
     - north after mirroring, port 0

Column ``j`` starts at ``x = g + j (683.1 + g)`` from the core's west edge,
where ``g`` is the gap width below. The bottom row sits on the south channel
and the top row under the north channel, each 40 um from the core edge and
then moved towards the band by up to 7 um, so that the bank edges sit on a
6.9 um grid where the pins route cleanly. In the estimate the columns start
at x 52, 788, 1,524, 2,259 and 2,995 um, and the rows at y 43 and 1,409 um,
from the core's lower left corner. The floorplan script finds the banks by
their master and places each one by its instance name.

This arrangement puts every read pin on the band. Banks ``j`` and ``j + 4``
face each other across the band, so the 2:1 pair select sits straight between
them. The tree banks face each other at the east end with the tree engine
between them, next to the result pins. Port 0 of a tree bank has its data and
low address bits on the south edge and its control and high address bits in
the lower half of the west edge, so after mirroring for the bottom row all of
them lie near the band.

Band, channels and gaps
-----------------------

The band is ``H - 2 (40 + 416.54)`` less the row alignment, about 950 um
tall in the estimate. It holds the units from west to east in the order of
the data flow.

.. list-table:: Band contents, west to east
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Contents
   * - west end
     - input registers of the pixel and descriptor ports, line writer,
       descriptor queue
   * - along both band edges under columns 0 to 3
     - a row of capture flops under each bank's ``dout1`` pins (32 scan
       flops, about 310 um of row against 388 um of pins), and the 2:1 pair
       select between each pair of banks
   * - band centre (x = W/2, over column 2)
     - fetch control and the 4-way row rotation
   * - centre to column 4
     - contrast, shape, moments and orientation histogram units, with the
       squarers and the histogram adder trees placed apart
   * - under column 4
     - vector buffer, tree engine and the node-word capture flops at each
       tree bank's ``dout0`` pins
   * - east end
     - result buffer
   * - north edge at the mouth of gap 3
     - ring interface and registers

Each channel between a bank row and the core edge is 40 to 47 um tall. The
channels carry the write bus (``din0`` and ``addr0[1:0]``, 34 signals) and the
read address bits ``addr1[8:7]`` along the banks' outer edges. A 40 um channel
has 58 met3 tracks and some free met1, against about 45 signals at its west
end.

The six gaps are ``g = (W - 5 x 683.1) / 6`` wide, about 52 um in the
estimate (46 um without taps). That is narrower than a comfortable macro
channel, so the gaps hold only routes, clock buffers and repeaters. A soft
placement blockage covers each gap and reaches 10 um past its mouths, to
keep band logic out. If the first placement shows a gap overflowing, the
floorplan is reworked before the outline is fixed at RTL freeze.

.. list-table:: Gap contents (gap ``n`` lies west of column ``n``)
   :header-rows: 1
   :widths: 12 88

   * - Gap
     - Contents
   * - 0
     - write bus from the writer out to both channels, write-port side pins
       of banks 0 and 4. About 90 signals against about 160 vertical tracks
       on met2 and met4, the fullest gap.
   * - 1 to 3
     - read-port side pins of the column to the west (``addr1[6:2]``,
       ``csb1``), write-port side pins of the column to the east, and
       ``addr1[8:7]`` of the western column on its way to the channel. Gap 2
       also carries ``clk``, ``rst_n`` and the scan ports from the south edge,
       and gap 3 the ring ports from the north edge.
   * - 4
     - read-port side pins of banks 3 and 7, port-0 side pins of both tree
       banks
   * - 5
     - tie connections for the tree banks' unused port-1 side pins

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Ports
     - Pins
     - Place
   * - west
     - ``pix_*``, ``desc_*``
     - 70
     - within the band's height, met3
   * - east
     - ``res_*``
     - 66
     - within the band's height, met3
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 20
     - over gap 3, met2
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20
     - under gap 2, met2

Every port except the two clocks has a buffer at its pin, placed there by the
resizer's port buffering before the electrical repair, so the wire inside the
block is driven by a cell sized for it and the port sees one known load. The
north and south ports reach the band through a 38.6 um gap between two banks.
Each of them gets a second buffer at the gap's mouth, 12 um inside the band,
and its pin buffer is a ``buf_8``, so the wire in the gap is one straight run
of about 470 um between two buffers. Without it the resizer strings repeaters
on the straight line over a bank, and legalizing drops them at the bank's
edges, where the wire between them detours round the bank.

The scan chains are cut into vertical slices of the band, one a chain, and
each slice is walked in 20 um stripes from the north down. The last stripe runs
towards the south pins, so each chain ends at the band's south edge on the
side of its slice that faces the pins. In release 1.0 the chains ended at the
north of their slices, and the three longest ``scan_out`` nets ran 1.27 mm to
the pins (0.785 ns of slew at ss).

Timing across the floorplan
---------------------------

A bank read launches at the falling edge of the bank's clock and is captured
at the next rising edge, so it has half a cycle.

.. list-table:: Read path from the bank to its capture flop
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - half cycle
     - 6.25
   * - setup uncertainty
     - -0.375
   * - macro arc at 27.6 fF, 0.529 ns plus 10% for the typical-only view
     - -0.58
   * - capture flop setup (scan flop, slow corner)
     - -0.4
   * - left for wire and skew (estimate)
     - about 4.9

We keep the capture flop at the pins with no logic before it, as the
Curacao-DFC specification requires in its Read path section. The wire is
then tens of micrometres, and nearly all of the 4.9 ns is margin against the
macro model and clock skew. The same holds for the tree banks' ``dout0``.

The pair select output travels to the rotation at the band centre. From the
farthest ``dout1`` pin of column 0 that is about 1.67 mm across and 0.48 mm
into the band, 2.1 mm in all, which with the 4:1 select takes about 5 ns
(estimate). The write bus is registered in the writer and has a full cycle
for up to about 3.5 mm through gap 0 and the channel to column 3's far
``din0`` pins.

The node loop is the tightest stage. Its second cycle runs from the node-word
capture flop through the feature select and compare to the bank's address
pins.

.. list-table:: Node loop, second cycle, slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - capture flop clock to output
     - 0.7
   * - select fan-out
     - 0.8
   * - 32:1 feature select
     - 3.2
   * - 16-bit compare
     - 2.5
   * - next-address select
     - 0.65
   * - wire to ``addr0``
     - 1.0
   * - total, 8.85 ns before the 5% derate
     - 9 to 10
   * - budget, 12.5 ns less uncertainty and setup, after derate
     - about 11

The node-word flops, feature select and address select therefore sit
together under column 4 between the two tree banks.

Slew repair at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write port of every line-buffer bank (``din0``, two ``addr0`` and two
``addr1`` bits) sits on the bank's far edge, since the read ports face the
band, and the writer's nets reach it round the bank through a gap and the
channel. Such a net's route is about twice its pins' span, mostly on met1 and
met2, and its extracted slew came out up to 60% over the global-route estimate
in run ``pass7``. After the first global route the electrical repair runs
with a 15% slew margin on every net, and then with a 50% margin (40% in the
second round) on the nets whose global route is over 1.3 times their pins'
half perimeter, about 1,000 of them. The first closing run (``pass8``) had 30% and
20% there, and two write-bus nets of that setting ended at 0.50 and 0.53 ns
after the ECO in run ``pass9``. With 50% and 40% (run ``pass10``) the stage
resized 4,113 cells and no pin ended over the limit at sign-off. The other nets are held with
``set_dont_touch`` during that pass. In release 1.0 a 30% margin on every net
resized 10,169 cells and took cell area from 425,265 to 487,982 um2 at this
stage. With no margin off the detours (run ``margins``), 75 pins were over the
limit at the estimate and 652 after extraction, which is more than the ECO
stage can repair by sizing. We also tried a buffer pair for every far-edge pin, one at the nearest
gap's mouth and one at its foot in the channel (run ``crossings``). It made
the gaps the bottleneck: wirelength rose 5%, some pairs detoured over 1.9 mm
on met1, and 80 pins stayed over the limit at the estimate, against 75
without it, so the flow does not use it.

Repair on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The write bus and the scan outputs reach round the banks, and their routed
wires come out about twice their pins' span. A few of them miss the 0.5 ns
slew limit on the extraction although their repeaters are at full size. The
ECO stage repairs them on the extracted block. It raises each slow net's
driver one size at a time, since sizing keeps the route and the extraction
valid. A net that is still slow gets one ``buf_12`` on its global-route guide
halfway between driver and loads, which is in the channel beside the bank.
We keep ``repair_design`` out of this stage, because a net it makes has
neither an extraction nor an estimate there, and it sizes that net's repeater
for the liberty wire load of under 1 fF. In run ``pass7`` that put ``clkbuf_1``
repeaters on up to 160 fF of wire, and the ECO check rejected the result.
On run ``pass7``'s routed block this stage takes the slew pins from 50 to 6
with setup at +0.138 ns and hold at +0.101 ns, and the check keeps it (Curacao-DFC
run records, run eco-pass7). In run ``pass8`` it took 82 pins to 1 and setup
from +0.052 to +0.102 ns. The pin left had been under the limit before the
ECO and went 3 ps over it when the incremental route moved its neighbours.
Sizing for 0.48 ns instead (run ``pass9``) moved more of the block (53
drivers upsized, 20 repeaters, 320 nets routed again) and left two write-bus
pins over the limit, so the stage sizes for the SDC's 0.5 ns, and the
write-bus nets get a larger margin at global route (above). With that margin
(run ``pass10``) the stage took 104 pins to none and setup from -0.012 to
+0.145 ns.

Clocking
--------

``clk`` enters at the south edge under gap 2 and climbs the gap to the root
of the core tree in the band. The tree covers every flop in the band and the
clock pins of the ten banks: ``clk1`` on the band edge and ``clk0`` on the
west edge of each line-buffer bank, and ``clk0`` of each tree bank. The
line-buffer ``clk0`` pins lie 40 um from the outer corner, so their branches
run down the western gap of each column. Register groups that share one
enable (queue entries, vector buffers, result buffer entries and the
configuration registers) hang off ``sdlclkp`` clock gates. We place each gate
at the centre of its group, so the branch after it is short and its enable
path keeps most of the cycle.

The half-cycle read makes the banks' clock arrival matter. The read launches
at the bank pin's falling edge and is captured at its flop's rising edge, so
a bank clock that arrives later than its capture flops' clock takes that
skew directly from the 4.9 ns. An early bank clock helps the read and costs
only the address path into the bank, which has a full cycle. Clock tree
synthesis therefore balances each bank's clock pin with its capture flops,
never later. Note that the falling edge passes through the same buffers as
the rising edge, so any rise and fall imbalance in the tree also shortens or
lengthens the half cycle. Timing with propagated clocks includes it.

The tree is built in the clock tree stage as follows. The tree builder makes
the H-tree over the flops with leaf clusters of up to 12 flops within 40 um on
``clkbuf_8`` and ``clkbuf_16``, which keeps each leaf net near 50 fF and the
clock pins near 100 ps of slew at the typical corner against sign-off's
150 ps. It buffers long tree wires before it balances latency, so that they
count. A ``clkbuf_16`` beside each clock pin then drives a trunk to the
tree's root with a repeater every 400 um, which adds the same delay to every
sink.

The tree builder balances the clock gates' branches against the free ones by
their number of levels only, and the gated registers came out 0.6 to 0.9 ns
ahead of the free ones (1.17 ns of skew in run pass5). The flow therefore
measures each gate's registers after the tree and puts delay cells
(``clkdlybuf4s50_2`` or ``clkbuf_4``) before the gate's clock pin until their
mean arrival reaches the free registers' mean, stopping at most about 0.1 ns
past it, because a late gated branch loses hold on the paths into it. The
gate's enable gains the same time. The builder also leaves a few registers on
a branch net beside the leaf buffers it drives, where they skip a level and
arrive about 0.25 ns early. Those registers get a leaf buffer of their own.

The flow then adds buffers where the tree leaves a clock pin slow: one at the
centre of the slow flops of a leaf, and one halfway along the wire of each
line-buffer bank's write clock pin. Each bank's read clock pin moves off the
banks' tree to a buffer of its own, fed from the net two levels above the leaf
of its earliest capture flop and placed halfway between that net's driver and
the bank. The bank clock passes one buffer where the capture flops pass two,
so it leads them by about one buffer delay, and a bank that still leads by
less than 0.1 ns is fed from one level higher. The tree has no non-default
routing rule.

The tree builder balances its bank tree against the deeper register tree with
chains of ``clkbuf_16`` delay cells (``delaybuf_*``), strung from the branch
point towards the centre of their loads, and the last cell of a chain drives
whatever wire is left. In release 1.0 ``delaybuf_27_clk`` drove 2.4 mm to
three bank leaves on both sides of the banks, 0.735 ns of slew at sign-off.
After the bank step the flow finds every tree net over 0.45 ns at the
estimate, groups its loads within 150 um of each other, and gives each group
out of the driver's reach a ``clkbuf_16`` three tenths of the way to it. The
extra stage costs less than the slow edge it removes, so the branch comes out
slightly early, and nets under 0.45 ns are left alone, because splitters on
the branching chains above the threshold registers made those registers late
(1.18 ns of skew in a trial). The clock-net check of ``make check-own`` reports
the worst slew on every net of both trees at ss and tt with each clock's
insertion and skew, and holds every net to the 0.5 ns limit.

The registers at the ports must lie within 0.5 ns of the mean arrival. They
come out of this tree within 0.4 ns of it, and the ECO stage gives an early
group on a leaf a buffer of its own only when it lies more than 0.3 ns ahead.
Clock gates are not counted among them, since a gate sits above its flops.

We hold the built tree to three limits at the slow corner, checked on the
final database by the clock tree check of ``make check-own``: the insertion
delay to any ``clk`` register at most 5.5 ns, the spread of the ``clk``
registers' arrivals (skew) at most 1.0 ns, and each bank's read clock no later
than its earliest capture flop. A skew of 1.0 ns leaves every register within
about 0.5 ns of the mean arrival, which is what sign-off allows the registers
at the ports in a block with macros. At 5.5 ns of insertion the 5% derate
costs at most 0.28 ns on a path whose two branches share nothing.
``ring_clk`` is held to the same 5.5 ns of insertion, since its tree is
delayed to match the core's (below), and to 0.5 ns of skew.

``ring_clk`` enters at the north edge over gap 3 and has its own small tree
for the ring interface at the mouth of that gap. In functional operation the
clocks are asynchronous and the trees' latencies don't matter. In scan shift
both clocks run in phase at 20 MHz, and every path between the domains is
timed as one clock: the scan path through the lockup latch after the
``ring_clk`` flops at the head of chain 7, and the functional paths, whose
hold is checked although scan enable holds them off. The ring tree alone
is about 3 ns shorter than the core tree, which failed hold on those paths by
up to 3.1 ns, so delay cells after the ring port's buffer bring its mean
arrival to the core's.

Power grid
----------

The block has one supply pair, ``vccd1`` and ``vssd1``, named as the banks'
supply pins are.

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 14 16 36 34

   * - Layer
     - Direction
     - Where
     - Size
   * - met5
     - horizontal
     - whole die, banks included
     - 1.6 um wide, a VPWR and VGND pair every 54.4 um
   * - met4
     - vertical
     - band, gaps and channels, ending 10 um short of every bank edge
     - 1.6 um wide, one VDD and VSS pair in each gap and about every 100 um
       in the band and channels
   * - met1
     - horizontal
     - standard cell rows in the band, gaps and channels
     - cell rails
   * - via4
     - 
     - every met5 crossing of a bank's met4 supply stripe of the same net
     - 

The met5 pitch of 54.4 um is twenty cell rows and a multiple of the met5
track, so the chip's grid can share it. A 40 um channel may lie between two
pairs, and its rows are then fed from the met4 straps, which reach met5
outside it. Over a bank the pitch gives about 7 crossings of each net per
stripe, 14 via4 cuts per net per bank. The met4 straps carry little
current and take about 5% of the met4 tracks at a 100 um pitch. They stop
clear of bank edges because the banks' north and south pins are met4, and
the rows in that strip are fed along their rails from the gap pairs.

.. list-table:: Static IR drop budget (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - ten banks at 6 mW each, the locked estimate
     - 60 mW
   * - logic
     - about 40 mW
   * - current per rail at 1.8 V
     - 55.6 mA
   * - limit, 3% per rail at 1.8 V
     - 54 mV
   * - met5, 68 straps per net of 67 ohm, fed only at the east and west
       ends, worst point at the middle
     - 6.8 mV
   * - met1 rail of 683 um between gap pairs, average logic density
     - 0.5 mV
   * - via4 into a bank, 30 cuts of 0.38 ohm at 3.3 mA
     - 0.04 mV

The grid should stay well inside 54 mV. The bank power and the logic power
are estimates, and the banks' own internal drop is not in their abstract.
Sign-off's IR check on the workload replaces these figures once a layout
exists.
