Curacao-DFC specification
=========================

Curacao-DFC serves one 512-pixel lane of a line-scan camera. It keeps the last 32
lines of its lane, cuts a 16x16 patch at each blob that the segmentation block
reports, computes 32 features of the patch and classifies it with 16 decision
trees. The result word goes to the reject controller. Four copies of the block
sit on one chip and share one configuration ring.

The block runs on one core clock ``clk`` (80 MHz) and one ring clock
``ring_clk`` (25 MHz, asynchronous). It is built on sky130hd, where it is placed
and routed, and synthesized on IHP SG13G2 as the reference. One RTL tree serves
both kits, and only the memory and clock-gate wrappers differ. Ports, registers
and the ring protocol are given in the interface specification
(Curacao-DFC interface). This document gives the function, the timing of the
datapath and the internal organization.

Data flow
---------

.. code-block:: text

   pix_* --> dfc_line_writer --> dfc_line_buffer (8 x 512x32)
                                        |
   desc_* --> dfc_desc_queue --> dfc_fetch --> contrast  --+
                                   (age check,   shape     --+--> dfc_feature_vector
                                    tiles,       moments   --+        (scale, 2 x 32 x 16)
                                    rotation)    hog       --+               |
                                                                     dfc_tree_engine
                                                             (2 x 512x32 tree banks)
                                                                             |
                                                                   dfc_result --> res_*
   ring_in_* --> dfc_ring (ring_clk) <==> dfc_regs (clk) --> ring_out_*

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``dfc_line_writer``
     - registers pixel beats, counts lines and frame starts, writes line ``W``
       to bank ``W mod 8``
   * - ``dfc_line_buffer``
     - eight banks of 512 words of 32 bits, writer on the write port, fetch on
       the read port
   * - ``dfc_desc_queue``
     - 16-entry descriptor queue with line resolution, per-entry age and
       selection of the first complete entry
   * - ``dfc_fetch``
     - age check and stale drops of the selected entry, tile addresses,
       capture of read data, pair select and row rotation into pixel slices
   * - ``dfc_feat_contrast``
     - minimum, maximum, mean and variance
   * - ``dfc_feat_shape``
     - area and bounding box of the pixels above the shape threshold
   * - ``dfc_feat_moments``
     - first and second moments of intensity and of the mask
   * - ``dfc_feat_hog``
     - gradients, eight orientation bins and their summaries
   * - ``dfc_feature_vector``
     - per-entry scaling and the vector of 32 entries for the engine
   * - ``dfc_tree_engine``
     - four tree walkers on two tree banks, class sums and argmax
   * - ``dfc_result``
     - two-entry buffer for the 64-bit result word
   * - ``dfc_ring``
     - byte ring in the ``ring_clk`` domain, packet decode, request and
       acknowledge towards the core
   * - ``dfc_regs``
     - configuration, status and counter registers in the ``clk`` domain
   * - ``dfc_sram_lb``, ``dfc_sram_tree``
     - kit memory wrappers
   * - ``dfc_clock_gate``, ``dfc_sync``, ``dfc_reset_sync``
     - kit clock gate, two-flop synchronizer, reset synchronizer

The sizing parameter ``PIXELS_PER_CYCLE`` (PPC) sets the width of the feature
datapath. With 16 the fetch delivers one 4x4 tile per cycle and a patch takes
16 cycles. With 8 it delivers a 4x2 half tile per cycle and a patch takes 32
cycles. The function is the same for both values. The block is built with 8,
the value whose sky130 cell count lies nearest the planned 36,000 cells (the
counts are in the sizing run record).

Line buffer
-----------

Pixel beats
~~~~~~~~~~~

A beat carries four pixels of one line, pixel 0 in ``pix_data[7:0]`` and pixel
3 in ``pix_data[31:24]``. A line of the lane has 128 beats, so beat ``b`` holds
lane columns ``4b`` to ``4b+3``. The writer keeps a beat counter within the
current line. ``pix_eol`` on a beat ends the line with that beat. ``pix_sof`` on
a beat starts a new frame: when the current line already holds beats, that line
is closed first, and the ``pix_sof`` beat becomes beat 0 of a new line, which is
line 0 of the new frame. A beat may carry both markers, which gives a one-beat
line.

A line closed with fewer than 128 beats is a short line. Its missing words keep
whatever the slot held before, and it is counted in ``SHORT_LINES``. Beats past
the 128th of a line are not written. A line with such beats is counted once in
``LONG_LINES``, at its 129th beat.

Line count and address map
~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer counts completed lines in the 13-bit counter ``W``, which wraps at
8192. The line being written has index ``W``. It is written into slot
``W mod 32`` of the buffer:

.. list-table:: Line buffer address map
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - bank
     - ``W mod 8`` (``W[2:0]``)
   * - word
     - ``(W div 8 mod 4) * 128 + b``, that is ``{W[4:3], b[6:0]}``
   * - byte within word
     - pixel ``4b + i`` in bits ``8i+7:8i``

Four consecutive lines lie in four different banks, and banks ``j`` and
``j+4`` never hold lines of the same tile row.

At each frame start the writer records the index of the frame's line 0. It
keeps the last two, ``F_cur`` and ``F_prev``, with a valid flag for each. It
also keeps a long flag for each, which is set once that frame has completed
8192 lines, because ``W`` alone cannot tell such a frame from a short one. A
core reset clears all four flags. Frames may be of any length.

Descriptors
-----------

.. list-table:: Descriptor word ``desc_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 6:0
     - ``col``, the patch's left column in four-pixel steps (beat index)
   * - 19:7
     - ``line``, the number of the patch's top line within its frame, modulo
       8192
   * - 31:20
     - ``tag``, returned in the result

Resolution
~~~~~~~~~~

A descriptor is resolved against the writer's state in the cycle of its
transfer (as it was before any beat transferred in that same cycle). Lines are
numbered from 0 at each frame start. The lines seen of the current frame are
its lines 0 to ``n_cur``, where ``n_cur`` is the number of its completed
lines, so line ``n_cur`` is the line in progress whether or not it has begun.
The lines seen of the previous frame are its lines 0 to ``n_prev - 1``. The
index ``line`` names the latest line seen whose number within its frame is
congruent to ``line`` modulo 8192, searched in the current frame first:

1. With no frame start seen since the core reset, the descriptor is dropped.
2. If the current frame is long or ``line <= n_cur``, the top line lies in the
   current frame, at ``T = F_cur + line``.
3. Otherwise, if the previous frame's start is known and that frame is long or
   ``line < n_prev``, the top line lies in the previous frame, at
   ``T = F_prev + line``.
4. Otherwise the descriptor resolves to no line seen and is dropped.

Here ``T`` is taken modulo 8192, a frame is long once it has completed 8192
lines, and the writer gives ``n_cur`` and ``n_prev`` modulo 8192 as
``W - F_cur`` and ``F_cur - F_prev``. The lines completed since the top line
began are ``(n_cur - line) mod 8192`` in the current frame, and
``n_cur + ((n_prev - 1 - line) mod 8192) + 1`` in the previous one, which may
exceed 8192. This count, saturated at 63, is the age at acceptance.

For example, a frame of 8,300 lines describes a blob at its line 8,200 with
``line = 8``. When the descriptor arrives with line 8,209 of the frame in
progress (``n_cur = 8209``), the index resolves to line 8,200, at age 9, and
not to line 8 of the frame. An index of 100 at that moment names line 100 of
the frame, because line 8,292 has not been seen, and the blob is queued at age
63 and dropped as stale.

A descriptor whose top line lies in the buffer's past (age 33 or more at
acceptance) is still queued, and is dropped as stale when it is selected.
Drops in steps 1 and 4 are counted in ``DROP_UNRESOLVED``. They take no queue
entry and produce no result. A patch is never clipped at a frame boundary. A
blob whose patch runs past its frame's last line reads the lines that follow
in the buffer.

Age
~~~

Each queue entry keeps the blob's age ``A``, the number of lines completed
since its top line began (``W - T`` for a recent top line). It is set at
acceptance and advances with every completed line, by two when one beat
completes two lines, and it saturates at 63. Since the age is kept per entry,
a blob held for any time, even past a wrap of ``W``, is judged by the lines
actually written since it was accepted.

The top line of an entry is intact while ``A <= 31``, or while ``A = 32`` and
the writer has not yet transferred the first beat of line ``T + 32``, which
reuses the top line's slot. Once that beat is transferred, or once ``A >= 33``,
the top line is overwritten.

Queue
~~~~~

The queue holds up to 16 entries and keeps them in order of arrival.
``desc_ready`` is low when 16 entries are held. In each cycle the queue
selects the first entry, in arrival order, whose patch is complete
(``A >= 16``). Younger entries ahead of it are passed over and keep their
places. The selected entry leaves in one of two ways:

- It is dropped as soon as its top line is overwritten, whether or not the
  block is enabled and whether or not the fetch could start, and
  ``DROP_STALE`` counts it one cycle later. At most one entry is dropped per
  cycle.
- It is fetched when the block is enabled, its top line is intact and the
  fetch can take a new patch.

The entries behind a leaving entry close up, so the others keep their order.
With the enable bit low the selected entry stays in place (and may still be
dropped), while every entry keeps aging. Blobs already fetched finish
normally.

A blob is fetched as soon as its patch is complete and the fetch is free, so
results do not follow descriptor order. For example, the writer has completed
1,020 lines of a frame and the fetch is idle. A speck with top line 1,017 (age
3) is queued, then a tall defect with top line 1,000 (age 20) whose patch is
already complete. The tall defect is selected and fetched at once, and the
speck follows when its age reaches 16, at 1,033 completed lines. The reject
controller matches results to descriptors by their tag.

A descriptor transferred at a rising edge ``E`` is written into the queue at
edge ``E+1`` and is selected and judged, at the earliest, in the cycle after
that edge, against the writer's state after edge ``E+1``. So for a descriptor
that resolves to age 32, a first beat of line ``T + 32`` transferred at edge
``E`` or ``E+1`` overwrites the top line and the blob is dropped. A first beat
transferred later finds the fetch started at edge ``E+2`` and is written
behind the fetch's reads of that slot, which lie in the first row of slices.
The writer hold below keeps later line starts from overtaking the reads. An
entry that a beat at edge ``B`` brings to age 16 is selected in the cycle
after ``B``, so its fetch starts at edge ``B + 1`` at the earliest.

Writer hold
~~~~~~~~~~~

A fetch starts at edge ``S``, where its first read address is registered, and
issues one read slice per cycle until its last. While it is reading, the
writer does not accept the first beat of a line ``W`` with ``W - T >= 32``,
where ``T`` is the fetch's top line, and holds ``pix_ready`` low instead. The
hold is decided from the fetch's registers alone, because the start decision
comes through the queue selection too late in the cycle to reach the writer's
input register. So ``pix_ready`` for the cycle after ``S`` is still high, and a
first beat at edge ``S`` or ``S + 1`` is taken:

- A beat that begins line ``T + 32`` is written at once. Its words reach the
  bank two edges after the transfer, behind the reads of that slot in the
  first row of slices.
- A beat that begins line ``T + 33`` (after a one-beat line ``T + 32`` taken
  at ``S``) stays in the writer's input register, and ``pix_ready`` is low
  until the fetch has issued its reads. Only then is the beat written.

After a hold the next beat is taken at edge ``S + 33`` at 8 PPC and
``S + 17`` at 16 PPC, whether or not a beat waits in the input register.

A ``pix_sof`` beat that closes a partial line begins a line that the hold may
cover at any edge of the fetch, because ``pix_ready`` cannot know in advance
that the next beat carries ``pix_sof``. It is taken and kept in the input
register in the same way. So a blob whose top line is intact is always read
intact. For example, a blob whose descriptor resolves to age 32 at edge ``E``
is fetched from ``S = E+2``. A one-beat line ``T + 32`` taken at ``E+2`` is
followed by the first beat of line ``T + 33`` at ``E+3``, which waits, and the
next beat is taken at ``E+35`` at 8 PPC. The hold lasts at most one patch's
reads (16 cycles at 16 PPC, 32 at 8 PPC), and it occurs only when a blob is
fetched close to age 32. The writer accepts beats in the middle of a line
without a hold.

Fetch
-----

The patch of a blob at ``col`` with top line ``T`` holds the pixels ``p(x, y)``
for ``x, y = 0..15``, with ``p(x, y)`` the pixel of line ``T + y`` at lane
column ``4 col + x``. Columns 512 and above lie past the lane edge and read as
zero. This happens for ``col`` from 125 to 127, and sets the result's clip
flag.

Slice order
~~~~~~~~~~~

At 16 PPC, slice ``k`` (``k = 0..15``) is the tile of tile row ``r = k div 4``
and tile column ``c = k mod 4``, covering ``x = 4c..4c+3`` and
``y = 4r..4r+3``. Slice lane ``i`` (``i = 0..15``) holds
``x = 4c + (i mod 4)``, ``y = 4r + (i div 4)``.

At 8 PPC, slice ``k`` (``k = 0..31``) is the half tile of line pair
``q = k div 4`` and tile column ``c = k mod 4``, covering ``x = 4c..4c+3`` and
``y = 2q, 2q+1``. Slice lane ``i`` (``i = 0..7``) holds ``x = 4c + (i mod 4)``,
``y = 2q + (i div 4)``.

One slice is one word from each of four banks at 16 PPC (lines ``4r..4r+3``
of the patch), or from two banks at 8 PPC. Read address for patch line ``y``
and tile column ``c``: bank ``(T + y) mod 8``, word
``((T + y) div 8 mod 4) * 128 + col + c``; no read is made for
``col + c > 127``.

Read path
~~~~~~~~~

A bank's read data is captured in a flip-flop at the bank's read pins, with no
logic between the pins and the flop, because the sky130 macro gives its data
only after the falling edge. A 2:1 select between banks ``j`` and ``j+4``
follows in the next stage, and then the 4-way rotation that puts the word of
patch line ``4r + m`` into tile row ``m``. The slices of one patch leave the
fetch on consecutive cycles.

Features
--------

All 32 raw entries are unsigned integers computed exactly over the 256
pixels of the patch. Let ``m(x, y) = 1`` when ``p(x, y) > TH_SHAPE`` (the shape
threshold, ``THRESHOLD[7:0]``) and 0 otherwise.

.. list-table:: Raw feature entries
   :header-rows: 1
   :widths: 8 34 42 16

   * - Entry
     - Name
     - Formula
     - Raw bits
   * - 0
     - minimum
     - ``min p``
     - 8
   * - 1
     - maximum
     - ``max p``
     - 8
   * - 2
     - mean (8.8 fixed point)
     - ``S = sum p``
     - 16
   * - 3
     - variance
     - ``(sum p^2) div 256 - (S div 256)^2``
     - 16
   * - 4
     - area
     - ``sum m``
     - 9
   * - 5
     - x_min
     - ``min x`` over ``m = 1``, 15 when the area is 0
     - 4
   * - 6
     - y_min
     - ``min y`` over ``m = 1``, 15 when the area is 0
     - 4
   * - 7
     - x_max
     - ``max x`` over ``m = 1``, 0 when the area is 0
     - 4
   * - 8
     - y_max
     - ``max y`` over ``m = 1``, 0 when the area is 0
     - 4
   * - 9
     - intensity sum
     - ``sum p``
     - 16
   * - 10
     - x moment
     - ``sum x p``
     - 19
   * - 11
     - y moment
     - ``sum y p``
     - 19
   * - 12
     - xx moment
     - ``sum x^2 p``
     - 23
   * - 13
     - yy moment
     - ``sum y^2 p``
     - 23
   * - 14
     - xy moment
     - ``sum x y p``
     - 22
   * - 15
     - mask x sum
     - ``sum x m``
     - 11
   * - 16
     - mask y sum
     - ``sum y m``
     - 11
   * - 17
     - mask xx sum
     - ``sum x^2 m``
     - 15
   * - 18
     - mask yy sum
     - ``sum y^2 m``
     - 15
   * - 19
     - mask xy sum
     - ``sum x y m``
     - 14
   * - 20-27
     - orientation bins 0 to 7
     - ``H_b = sum mag`` over pixels in bin ``b``
     - 17
   * - 28
     - total magnitude
     - ``sum mag``
     - 17
   * - 29
     - strong edges
     - number of pixels with ``mag > TH_EDGE``
     - 9
   * - 30
     - dominant bin
     - ``b`` with the greatest ``H_b``, the lowest index on a tie
     - 3
   * - 31
     - dominant value
     - ``max H_b``
     - 17

Gradients
~~~~~~~~~

Gradients are central differences inside the patch, with the edge pixel
repeated at the patch border:

.. code-block:: text

   gx(x, y) = p(min(x+1, 15), y) - p(max(x-1, 0), y)
   gy(x, y) = p(x, min(y+1, 15)) - p(x, max(y-1, 0))
   mag      = |gx| + |gy|                       (0 to 510)
   bin      = 4 [gy < 0] + 2 [gx < 0] + [|gy| > |gx|]

The bin code is a cheap octant code, not an angle in order. ``TH_EDGE`` is
``THRESHOLD[24:16]``. Pixels beyond the lane edge take part as zeros, like any
other pixel of the patch.

Scaling and the vector
~~~~~~~~~~~~~~~~~~~~~~

Entry ``e`` is scaled by its own 4-bit shift ``s_e`` from the ``SCALE``
registers: ``f_e = min(raw_e >> s_e, 65535)``. The 32 scaled entries form the
feature vector. The vector is double-buffered. The feature units' own raw
registers form the back buffer: they hold blob ``n+1`` while the tree engine
reads blob ``n`` from the front buffer, which holds the scaled entries. The
tag and the clip flag travel with the vector.

Tree engine
-----------

Tree image
~~~~~~~~~~

Each of the 16 trees owns 64 words. Tree ``t`` lies in tree bank ``t mod 2``
at words ``(t div 2) * 64 + o``, and the ring addresses it at tree word
``t * 64 + o`` on both kits. Offset 0 is the root. A node is one 32-bit word:

.. list-table:: Node word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Internal node (bit 31 = 0)
     - Leaf (bit 31 = 1)
   * - 30:26
     - feature index
     - reserved
   * - 25:10
     - threshold, unsigned
     - reserved
   * - 9:8
     - reserved
     - class
   * - 7:6
     - reserved
     - score bits 7:6
   * - 5:0
     - child offset
     - score bits 5:0

A leaf's score is the signed 8-bit value in bits 7:0. Reserved bits are
ignored. At an internal node the walk goes to offset ``child`` when
``f[feature] < threshold``, and to ``(child + 1) mod 64`` otherwise. A tree
makes at most six node reads and five decisions. When the sixth node read is
not a leaf, the tree adds nothing to the class sums and ``DEPTH_ERRORS`` counts
it.

Walker schedule
~~~~~~~~~~~~~~~

The node loop takes two cycles: in the first the bank reads the node, and in
the second the walker selects the feature (32:1), compares it with the
threshold and selects the next address, which goes straight to the bank's
address pins. Each bank serves two walkers, A on even engine cycles and B on
odd ones. A walker runs four trees in fixed 12-cycle slots, so a blob takes
exactly 48 engine cycles for the 16 trees.

.. list-table:: Tree of each walker and slot ``s`` (0 to 3)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Walker
     - Bank
     - Reads on cycles
     - Tree
   * - 0 (A)
     - 0
     - ``12s + 2j``
     - ``4s``
   * - 1 (B)
     - 0
     - ``12s + 2j + 1``
     - ``4s + 2``
   * - 2 (A)
     - 1
     - ``12s + 2j``
     - ``4s + 1``
   * - 3 (B)
     - 1
     - ``12s + 2j + 1``
     - ``4s + 3``

Here ``j = 0..5`` counts the node reads of the tree. Read ``j = 0`` fetches
the root. A walker that reaches a leaf early makes no more reads in that slot.
Node reads use the bank's single port (the RW port on sky130).

Class sums and result
~~~~~~~~~~~~~~~~~~~~~

Each leaf adds its score to one of four signed 12-bit class sums, which start
at zero for each blob (16 leaves of at most 127 in magnitude fit). The class is
the index of the greatest sum, the lowest index winning a tie. The tie flag is
set when another class has the same greatest sum.

.. list-table:: Result word ``res_data``
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 11:0
     - tag
   * - 13:12
     - class
   * - 14
     - tie
   * - 15
     - clip
   * - 27:16
     - class sum 0, signed
   * - 39:28
     - class sum 1, signed
   * - 51:40
     - class sum 2, signed
   * - 63:52
     - class sum 3, signed

Results leave in the order in which the blobs were fetched, which is not the
order of their descriptors (see the queue). The result buffer
holds two words. The engine does not start a blob unless its result is sure of
a place, so back-pressure on ``res_ready`` stops the engine, then the vector
buffers, then the fetch, and finally the queue.

Rate and latency
----------------

The tree engine sets the rate: one blob per 48 cycles. The fetch and the
feature units take a new patch well within 48 cycles, so in sustained traffic
the engine never waits for a vector and starts blob ``n+1`` in the cycle after
blob ``n``'s 48 engine cycles. The pixel writer runs at one beat per cycle
alongside, without contention, because the writer and the fetch use
different ports of each bank.

The rate holds when descriptors arrive with their patches complete or nearly
so. An entry waits in the queue until its age reaches 16, so at full line
rate (128 cycles a line) an entry that arrives at age ``A`` stays
``128 (16 - A)`` cycles at least, and 16 entries at one blob per 48 cycles
allow 768 cycles each. The rate therefore needs an average age on arrival
of 10 lines or more. Younger descriptors are held back by ``desc_ready`` low,
and none is lost.

Latency is counted from the cycle in which a descriptor is transferred to the
first cycle of ``res_valid`` for its result, with the patch complete, the
queue empty, the engine idle, ``res_ready`` high and the block enabled.

.. list-table:: Latency at 8 PPC
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - queue entry and selection
     - 2
   * - read address, bank read, capture, pair select and rotation of the
       first slice
     - 5
   * - the other 31 slices
     - 31
   * - feature drain and gradient lag, to the last unit's done
     - 5
   * - vector hand-off (the front buffer fills in the engine's first cycle)
     - 1
   * - tree engine
     - 48
   * - last leaf, class sums and argmax into the result register
     - 2
   * - total (limit 96)
     - 94

At 16 PPC the other slices take 15 cycles instead of 31, and the total is 78.
The totals are those of the top-level testbench's latency run
(``+test=latency``) on the RTL, and the steps come from a trace of the same
run.

Clocks, resets and modes
------------------------

``clk`` clocks everything but ``dfc_ring``, which runs on ``ring_clk``. The
clocks are asynchronous. The only crossings are the ring's request and
acknowledge and the core-reset status, each through ``dfc_sync``. The request
is a four-phase handshake: the ring side holds the address, write data and
write flag stable from before it raises the request until it sees the
acknowledge fall, and the core side holds the read data and the access
status stable from before it raises the acknowledge until it sees the request
fall. These held registers have no reset and change only while request and
acknowledge are both low, so a reset on either side can only drop the request
or the acknowledge.

The ring reset asserts asynchronously and is released through
``dfc_reset_sync`` two ``ring_clk`` cycles after ``ring_rst_n`` rises.

The core reset is synchronized at both edges, so ``clk`` must run for it to
take effect. ``u_core_reset_sync`` passes ``rst_n`` through a two-flop
synchronizer. Its output first deselects every tree and line buffer bank
(chip select and write enable inactive) through a stop flop, and one ``clk``
cycle later the internal core reset asserts. We do it in this order because
core flops drive the bank address and write enable. Cleared asynchronously,
they could change inside a macro's setup and hold window, and a tree write in
progress (tree 3, offset 5, which is bank 1 word 69) could land on a word
partway between 69 and 0, such as word 5 of tree 1. Neither RTL simulation
nor static timing shows that. With the stop first, the last bank access is
made with stable inputs, and everything that the core reset clears is
launched by a flop on a ``clk`` edge, so static timing checks it
against the macro inputs. Taking the first rising edge of ``clk`` at which
``rst_n`` is sampled low as edge 1:

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Event
   * - 1
     - ``rst_n`` sampled low (one edge later when it falls inside the
       synchronizer's setup and hold window)
   * - 3
     - stop flop set, so every bank is deselected and the last bank access
       is the one at edge 3
   * - 4
     - internal core reset asserted, ``pix_ready``, ``desc_ready`` and
       ``res_valid`` low
   * - 3rd edge, counting the first edge at which ``rst_n`` is sampled high
       as the 1st
     - stop and core reset released together

A low pulse seen at a single edge gives the whole sequence, because a
deselect is never left without the reset that follows it. The stop is held
while the core reset is asserted, so every bank stays deselected from edge 3
to the release and no bank samples an input that the clear is still moving.
After a pulse seen at a single edge the stop and the core reset are released
together at edge 5, so the core is in reset for one cycle. The core-reset
status seen by the ring side rises with the internal reset. With
``test_mode`` high both synchronizers are bypassed, and ``rst_n`` deselects
the banks and resets the core directly, which scan needs.

Clock gates from ``dfc_clock_gate`` serve register groups with one enable:
the queue entries, the vector's front buffer, the result buffer entries and the
configuration registers. Their test enable is ``scan_en``.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at
20 MHz in phase from the tester. The scan chains are stitched in the back end:
eight chains of equal length within one flop, with the ``ring_clk`` flops at
the head of chain 7, followed by a lockup latch. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unused.

Internal interfaces
-------------------

The units meet at these interfaces. Names are the port names of the modules.

Writer to queue and fetch
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Width
     - Meaning
   * - ``line_count``
     - 13
     - ``W``, completed lines
   * - ``line_begun``
     - 1
     - the first beat of line ``W`` has been transferred
   * - ``frame_cur``, ``frame_prev``
     - 13, 13
     - ``F_cur``, ``F_prev``
   * - ``frame_cur_valid``, ``frame_prev_valid``
     - 1, 1
     - frame starts seen since the core reset
   * - ``frame_cur_long``, ``frame_prev_long``
     - 1, 1
     - the frame has completed 8192 lines or more
   * - ``hold_top_line``, ``hold_valid``
     - 13, 1
     - from the fetch's registers: top line ``T`` of the patch being read,
       and that reads remain; the writer holds a line start with
       ``W - T >= 32`` and parks a beat of line ``T + 33`` or later

Fetch to feature units
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Width
     - Meaning
   * - ``slice_valid``
     - 1
     - a slice is present
   * - ``slice_first``, ``slice_last``
     - 1, 1
     - first and last slice of a patch
   * - ``slice_index``
     - 4 or 5
     - ``k`` as in the slice order
   * - ``slice_pixels``
     - 8 PPC
     - lane ``i`` in bits ``8i+7:8i``
   * - ``patch_tag``, ``patch_clip``
     - 12, 1
     - with ``slice_first``, to the feature vector

Each feature unit raises ``done`` in the cycle in which its raw registers
load. The new entries appear one cycle later and hold until the next load. The
feature vector waits for all four units, scales the entries into its front
buffer once the engine has released it, and tells the fetch when a new patch
may start (``patch_ready``).

Vector to tree engine
~~~~~~~~~~~~~~~~~~~~~

``vec_valid`` shows a vector for the engine (``vec_features``, 32 x 16 bits,
entry ``e`` in bits ``16e+15:16e``, with ``vec_tag`` and ``vec_clip``). It may
rise one cycle before the front buffer holds the entries, because the engine
reads the tree roots first and selects a feature from its third cycle on. The
engine pulses ``vec_release`` when it no longer needs the front buffer.

Tree engine to result
~~~~~~~~~~~~~~~~~~~~~

``result_valid`` with ``result_word`` (64 bits) writes the result buffer,
which signals with ``result_space`` that the next blob may start.

Configuration access
~~~~~~~~~~~~~~~~~~~~

``dfc_regs`` reaches tree words through the engine's port ``cfg_tree_req``,
``cfg_tree_we``, ``cfg_tree_addr`` (10 bits, the ring's tree word address),
``cfg_tree_wdata``, ``cfg_tree_rdata`` and ``cfg_tree_ack``. The engine serves
it only while it is idle, which ``dfc_regs`` ensures by refusing tree access
unless the block is disabled and idle. A tree word whose bank access falls at
edge 4 of the core reset sequence or later is not accessed, and its
acknowledge never comes, so the ring reports the core-reset status. An access
at edge 3 or earlier is made in full.
