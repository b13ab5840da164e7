Curacao-DFC interface
=====================

This is what the rest of the chip sees of one Curacao-DFC block: its ports,
the configuration ring and its packets, the registers, and what each reset
does. The function behind the ports is in the Curacao-DFC specification.

Ports
-----

All streams use valid and ready. A transfer happens at a rising edge of
``clk`` where valid and ready are both high. A sender holds valid and its data
until the transfer. A receiver may change ready at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 12 45

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     -
     - core reset, active low, synchronized to ``clk``
   * - ``pix_valid``
     - in
     - 1
     - west
     - ``clk``
     - pixel beat present
   * - ``pix_data``
     - in
     - 32
     - west
     - ``clk``
     - four pixels, pixel 0 in bits 7:0
   * - ``pix_sof``
     - in
     - 1
     - west
     - ``clk``
     - first beat of a frame
   * - ``pix_eol``
     - in
     - 1
     - west
     - ``clk``
     - last beat of a line
   * - ``pix_ready``
     - out
     - 1
     - west
     - ``clk``
     - writer takes a beat
   * - ``desc_valid``
     - in
     - 1
     - west
     - ``clk``
     - descriptor present
   * - ``desc_data``
     - in
     - 32
     - west
     - ``clk``
     - descriptor: column, top line, tag
   * - ``desc_ready``
     - out
     - 1
     - west
     - ``clk``
     - queue takes a descriptor
   * - ``res_valid``
     - out
     - 1
     - east
     - ``clk``
     - result present
   * - ``res_data``
     - out
     - 64
     - east
     - ``clk``
     - result word
   * - ``res_ready``
     - in
     - 1
     - east
     - ``clk``
     - reject controller takes the result
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     -
     - ring reset, active low, asynchronous assert
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ``ring_clk``
     - ring byte present
   * - ``ring_in_data``
     - in
     - 8
     - north
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ``ring_clk``
     - ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - north
     - ``ring_clk``
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     -
     - scan chain outputs, tied low in the RTL

The result word and the descriptor word are laid out in the specification.
The ring has no ready: every block takes one byte per ``ring_clk`` cycle.

Descriptors and results
~~~~~~~~~~~~~~~~~~~~~~~

The descriptor's ``line`` field (bits 19:7) is the number of the blob's top
line within its frame, counted from 0 at the frame's ``pix_sof`` beat and taken
modulo 8192, so frames of any length can be described. The block resolves it
to the latest line seen with that number modulo 8192, in the current frame and
then in the previous one (Curacao-DFC specification, Resolution). For example,
line 8,200 of a frame is described as 8.

Results are not returned in descriptor order. A blob is classified once its
patch is complete, so a blob described after a younger one may overtake it.
The reject controller matches each result to its descriptor by the tag, and
the order of results across blobs is free.

Configuration ring
------------------

The four blocks of a chip form a daisy chain from one controller's output back
to its input. Each block passes each byte through exactly one register stage
(``ring_in_*`` to ``ring_out_*`` one ``ring_clk`` cycle later), so the ring has
no ready and no back-pressure.

Packets
~~~~~~~

A packet is one unbroken run of 20 valid bytes (``ring_in_valid`` high on
20 consecutive ``ring_clk`` cycles) followed by at least one idle cycle with
``ring_in_valid`` low. The host must leave at least one idle cycle between
packets. Every byte of a packet is valid, the gap and reply bytes included,
and idle cycles are forwarded as idle. A block frames packets by these runs
alone: the first valid byte after an idle cycle is a header, and no other
byte is.

.. list-table:: Packet bytes
   :header-rows: 1
   :widths: 12 30 58

   * - Byte
     - Content
     - Note
   * - 0
     - header
     - ``[7:6]`` operation (``01`` write, ``10`` read), ``[5:4]`` zero,
       ``[3:0]`` hop count
   * - 1, 2
     - address bits 15:8, 7:0
     -
   * - 3 to 6
     - write data, bits 31:24 first
     - ignored by a read
   * - 7 to 14
     - gap
     - forwarded unchanged; covers the crossing
   * - 15 to 18
     - read data, bits 31:24 first
     - replaced by the target of a read
   * - 19
     - status
     - replaced by the target

Hop-count addressing: a block that receives a header with hop count 0 is the
packet's target. Every block forwards every header with its hop count
decremented by one (mod 16). The controller sends a packet for the ``n``-th
block after it with hop count ``n``, and the packet comes back with hop count
``(n - 4) mod 16`` on a ring of four. Only the target changes bytes 15 to 19.
The controller sends status ``0xFF``, so an unchanged status shows that no
block took the packet.

.. list-table:: Status byte
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - ``0x00``
     - done: the write was made, or bytes 15 to 18 hold the read data
   * - ``0x01``
     - refused: a locked register or tree word while the block is enabled or
       not idle
   * - ``0x02``
     - core reset: the core was in reset at the header, or entered reset
       during the access. A write was made at most once, exactly as sent.
       The ring side sees the release three ``clk`` cycles late and through
       its two-flop synchronizer, so a header up to four ``ring_clk`` cycles
       after the release may still be answered ``0x02`` at the rated clocks,
       with nothing done
   * - ``0x03``
     - bad access: an unmapped address, a write to a read-only register, or
       an operation code other than read or write
   * - ``0x04``
     - late: the core had not answered by byte 15; a write may still be made,
       exactly as sent
   * - ``0x05``
     - busy: an earlier access of this block had not finished its handshake
       (after a ring reset, after a late answer, or after a run of 4 to 19
       bytes that passed its request byte); nothing was done

A run of any length other than 20 is not a packet. Each block forwards it
unchanged apart from the bytes named below, so the host sees its packet come
back short or long and repeats it. A block sees the end of a run only in the
cycle after its last byte, so it treats such a run as follows.

- A run that ends before the target's request byte (byte 3 of a read, byte 7
  of a write) makes no access and gets no reply bytes.
- A run that ends later has made its access exactly as sent, because bytes 0
  to 6 arrived whole. The reply and status bytes that it still carried were
  replaced.
- A run longer than 20 bytes is served as a packet in its first 20 bytes. No
  byte after the 20th is decoded or changed.
- The header of every run has its hop count decremented, since a block
  cannot know the run's length when the header passes.

Every writable register and tree word holds only what was last written, so a
repeated packet gives the same result as a single one.

After a ring reset a block neither decodes nor forwards bytes until it has
seen ``ring_in_valid`` low for one cycle. An idle cycle at the edge that
releases the reset counts, so a packet may start in the first cycle after the
release. The rest of a packet that was in flight at the reset is dropped by
this block, and the blocks after it see a short run and treat it as above.
The next complete packet is decoded normally by every block.

The target of a read replaces bytes 15 to 18 with zeros when the status is
not ``0x00``. A write or an unknown operation leaves them unchanged. A bad
access is reported as ``0x03`` even while the lock would refuse it. The ring
side decodes only the operation code, and the core decodes the address. Where
several codes apply, the first of ``0x03`` for an unknown operation,
``0x05``, ``0x02``, the core's own answer (``0x00``, ``0x01``, or ``0x03`` for
an unmapped address or a write to a read-only register) and ``0x04`` is
given.

Timing of an access
~~~~~~~~~~~~~~~~~~~

For a write the target raises its request at the edge that takes byte 7,
and for a read at the edge that takes byte 3. The request crosses to ``clk`` through a
two-flop synchronizer, the core answers within four ``clk`` cycles, and the
acknowledge returns through a two-flop synchronizer in the ``ring_clk``
domain. With 25 and 80 MHz this takes at most about six ``ring_clk`` cycles,
within the 12 that the packet allows. A read's data and status are placed in
bytes 15 to 19 of the same packet. The target finishes the handshake (request
low, then acknowledge low) before the next packet's request, so packets may
follow one another with the single idle cycle between them.

``clk`` may stop, or run far slower than rated, while ``ring_clk`` runs. An
access that the core has not answered by byte 15 is then answered ``0x04``,
and later accesses of the block are answered ``0x05`` until ``clk`` runs
again and the handshake ends. A late write is made once, as sent, and the
block then serves packets normally.

Registers
---------

Registers are 32 bits wide at word addresses. Address bit 15 selects the tree
image window.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Address
     - Name
     - Access
     - Lock
     - Content
   * - ``0x0000``
     - ``CONTROL``
     - RW
     - no
     - ``[0]`` enable, reset 0
   * - ``0x0001``
     - ``STATUS``
     - RO
     - no
     - ``[0]`` idle, ``[1]`` queue empty (a descriptor taken at the last
       edge counts as an entry), ``[2]`` queue full, ``[3]`` current frame
       start seen, ``[4]`` previous frame start seen, ``[5]`` result buffer
       not empty
   * - ``0x0002``
     - ``THRESHOLD``
     - RW
     - yes
     - ``[7:0]`` ``TH_SHAPE``, ``[24:16]`` ``TH_EDGE``, reset 0
   * - ``0x0004`` to ``0x0007``
     - ``SCALE0`` to ``SCALE3``
     - RW
     - yes
     - ``SCALEk[4i+3:4i]`` is the shift of entry ``8k + i``, reset 0
   * - ``0x0010``
     - ``BLOBS_IN``
     - RO
     - no
     - descriptors transferred
   * - ``0x0011``
     - ``RESULTS_OUT``
     - RO
     - no
     - results transferred
   * - ``0x0012``
     - ``DROP_STALE``
     - RO
     - no
     - queue entries dropped because the top line was overwritten
   * - ``0x0013``
     - ``DROP_UNRESOLVED``
     - RO
     - no
     - descriptors that resolved to no line seen
   * - ``0x0014``
     - ``SHORT_LINES``
     - RO
     - no
     - lines closed with fewer than 128 beats
   * - ``0x0015``
     - ``LONG_LINES``
     - RO
     - no
     - lines with beats past the 128th
   * - ``0x0016``
     - ``DEPTH_ERRORS``
     - RO
     - no
     - trees whose sixth node read was not a leaf
   * - ``0x0017``
     - ``LINE_COUNT``
     - RO
     - no
     - ``[12:0]`` ``W``
   * - ``0x8000`` to ``0x83FF``
     - tree image window
     - RW
     - yes
     - word ``t * 64 + o`` is node ``o`` of tree ``t``

The counters are 16 bits wide, saturate at ``0xFFFF``, read as zero above bit
15, and are cleared only by a core reset. Reserved bits read as zero and are
ignored on writes. Every other address is unmapped.

A locked register or tree word is accessed, read or written, only while the
enable bit is low and the datapath is idle (``STATUS[0]``). Otherwise the
access is refused with status ``0x01`` and changes nothing. Idle means that no
blob has left the queue for the datapath: no fetch, feature unit, vector buffer
or tree walk holds one. Results waiting in the result buffer do not count.
Clearing the enable bit stops the queue from starting a fetch, and blobs
already fetched finish, so software disables the block and then polls
``STATUS`` until it reads idle. The tree banks are busy on every cycle of a
blob, and this rule is also what gives the ring its memory cycles.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core (``rst_n``)
     - Clears the queue, line count, beat count, frame starts, fetch,
       feature units, vector buffers, engine, result buffer, counters and
       registers, so the block comes up disabled with every configuration
       register at zero. The line buffer and tree bank contents are kept.
       While it lasts, ``pix_ready``, ``desc_ready`` and ``res_valid`` are
       low, and ring accesses are answered with status ``0x02``.
   * - ring (``ring_rst_n``)
     - Clears the byte pipeline, the packet framing and any request in
       flight, and drives ``ring_out_valid`` low. The core keeps running. A
       write whose request the core had already seen is made once, as sent.
       After the reset the ring side raises no request until it sees the
       acknowledge low, and decodes and forwards nothing until it has seen an
       idle cycle.

The ring reset asserts as soon as ``ring_rst_n`` falls and is released two
``ring_clk`` cycles after it rises.

The core reset acts only while ``clk`` runs, because ``rst_n`` is
synchronized at both edges. Take edge 1 as the first rising edge of ``clk``
at which ``rst_n`` is sampled low. A stop flop is set at edge 3, so the last
line buffer or tree bank access is made at edge 3, and at edge 4 the core
reset asserts. ``pix_ready``, ``desc_ready`` and ``res_valid`` fall with it
and stay low until the release, so the last transfer on each stream can take
place at edge 4. What such a transfer carried into the block is cleared with
the rest of the core. A pulse of ``rst_n`` sampled low at a single edge gives
the whole sequence. The stop and the reset are released together at the
third rising edge of ``clk``, counting the first edge at which ``rst_n`` is
sampled high as the first, or at edge 5 after a pulse sampled low at a single
edge, so no bank is selected while the reset is asserted. ``pix_ready`` and
``desc_ready`` rise at the edge after the release, so the first beat and
descriptor are taken at the second edge after it. When ``rst_n`` changes
inside the synchronizer's setup and hold window, each of these edges may come
one cycle later. With ``test_mode`` high neither synchronizer acts, and each
reset port drives its domain directly.

After a core reset the block has seen no frame start, so descriptors are
dropped as unresolved until the first ``pix_sof`` beat. A descriptor of a
frame that began before the reset is dropped likewise when its line lies in
the previous frame, whose start the block has not seen. The first complete
frame after the reset is processed normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - descriptor and pixel beat in the same cycle
     - The descriptor is resolved against the writer state before the beat.
       Its age counts the line that the beat completes, if any.
   * - writer and fetch on one bank
     - They use different ports. The writer never writes a slot that a
       running fetch still has to read. A line start taken at the edge after
       the fetch starts may wait in the input register until the reads are
       done (see the writer hold).
   * - selected entry reaches the overwrite point
     - A selected entry whose top line is intact when it can be fetched is
       fetched, otherwise it is dropped. The first beat of line ``T + 32``
       decides.
   * - results of several blobs
     - The order is free. When the fetch is free it takes the first blob in
       descriptor order whose patch is complete, so a blob may overtake a
       younger one described before it. Results leave in fetch order and are
       matched by their tag.
   * - full queue
     - ``desc_ready`` is low, nothing is lost, and entries keep aging.
   * - result held by ``res_ready``
     - The result stays on ``res_data`` with ``res_valid`` high. With two
       results held, the engine does not start another blob, and the stall
       reaches the queue. Held queue entries may become stale and are then
       dropped and counted.
   * - ring access and engine on a tree bank
     - Tree words are reached only while disabled and idle, so they never
       meet. Otherwise the access is refused.
   * - ring write to ``CONTROL`` while blobs run
     - Taken at once. Clearing enable stops new fetches only.
   * - core reset during a ring access
     - The access reports ``0x02``. A write is made once as sent or not at
       all. A read's data is not valid.
   * - ring reset during a ring access
     - The packet is lost. A write already seen by the core is made once as
       sent, and one not yet seen is not made.
   * - ring reset while a packet passes an earlier block
     - The packet reaches the later blocks short. A target whose run ends
       before its request byte makes no access, and one whose run ends later
       makes the access exactly as sent. Either way the host sees a short
       packet and repeats it.
   * - two packets with no idle cycle between them
     - One run of 40 bytes. Only the first packet is served, and the second
       passes unchanged.
   * - core reset during a stream transfer
     - Ready and ``res_valid`` fall with the internal reset at edge 4, so no
       beat, descriptor or result is half-taken. A result held at the reset
       is lost.
   * - core reset during a tree word access
     - A bank access at edge 3 or earlier is made in full. A later one is
       not made, and the ring reports ``0x02``. No other word changes.
   * - two blobs with one tag
     - Both are processed. Tags are the segmentation block's business.
