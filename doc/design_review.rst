Curacao-DFC design review
=========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Seven faults were found (R1 to R7), and a second
reading of the plan against the requirements found four more (R8 to R11).
R12 came from the sign-off timing of run ``pass3`` and changes the writer
hold, so it is worked through here in the same way. Each is fixed in the
Curacao-DFC specification, the Curacao-DFC interface or the Curacao-DFC
floorplan, and each has a testbench run or a flow run that covers it. Bench
runs are named by their ``test`` plusarg. Every bench run named here passed in
the sign-off run of run ``pass3``, and R7's grid, routing, DRC and LVS checks
passed there and in run ``pass1`` (records in the run table).

A finding is rated high when it corrupts data or the layout without any sign,
and medium when it gives a wrong or lost result in a case that the stream or
software can reach but ordinary operation does not.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix as now specified
     - Covered by
   * - R1
     - Results are held by ``res_ready`` low, or the engine is disabled, for
       8,192 lines (13.1 ms at full line rate). The 13-bit line distance
       wraps. An entry queued at distance 20 and released 8,197 lines later
       reads 25, passes the age check and is fetched from lines written 13 ms
       later, under its old tag and without being counted.
     - High
     - Each queue entry keeps the blob's age in lines, set at acceptance,
       advanced at each completed line and saturating at 63. A held blob is
       judged by the lines actually written and is dropped and counted in
       ``DROP_STALE`` once its top line is overwritten (Curacao-DFC
       specification, Age).
     - ``test=backpressure``: results stalled past one wrap of the 13-bit
       line count, with every held blob dropped and counted.
   * - R2
     - A ring reset within two core cycles of a tree-word write request
       cleared the address and data flops while the core's synchronizer
       already showed the request, so the core wrote 0 to word 0. A core
       reset during a read's acknowledge returned reset data as a good read.
     - High
     - The address, write data, read data and status registers carried
       across the crossing have no reset and change only while request and
       acknowledge are both low. The ring side reports status ``0x02`` for
       any access during which it sees the core-reset status (Curacao-DFC
       specification, Clocks, resets and modes).
     - ``test=handshake``: ring reset and core reset each asserted at every
       cycle offset of a write and a read handshake.
   * - R3
     - The configuration lock checked only the engine while the front end
       kept running. After a core reset, blobs were fetched and scaled with
       reset thresholds and classified once the engine was enabled. A
       threshold written 22 core cycles after the engine was disabled landed
       inside a 27-cycle patch.
     - Medium
     - The enable bit stops the queue head from starting a fetch, and
       ``STATUS[0]`` shows the datapath idle. ``THRESHOLD``, ``SCALE0`` to
       ``SCALE3`` and the tree window are accessed only while the block is
       disabled and idle, and are otherwise refused with status ``0x01``
       (Curacao-DFC interface, Registers).
     - ``test=config``: writes attempted mid-patch are refused, and a
       reconfiguration in mid-traffic gives results with the old settings
       before it and the new settings after it.
   * - R4
     - A ring read of a tree word had no memory cycle while the engine runs.
       Each tree bank's single port is busy on all 48 cycles of a blob, so
       the read either waits without bound or steals a walker's node read.
     - Medium
     - Tree words, read or written, are accessed only while the block is
       disabled and idle, and are otherwise refused with status ``0x01``.
     - ``test=config``: tree reads and writes during traffic are refused and
       leave the results unchanged, and the full tree image reads back after
       loading.
   * - R5
     - After a core reset alone, the block's line count restarted at 0 while
       the segmentation block's count went on. Every later blob was dropped,
       or fetched from a patch stitched across the reset.
     - Medium
     - The descriptor's line index counts from the frame start and resolves
       to the current or the previous frame. A descriptor accepted after a
       core reset before the frame start it needs has been seen is dropped
       and counted in ``DROP_UNRESOLVED`` (Curacao-DFC specification,
       Resolution).
     - ``test=core_reset``: core reset in mid-traffic, correct results from
       the first complete frame after it, and a blob at the bottom of a frame
       whose descriptor arrives after the next frame marker, resolved to the
       previous frame.
   * - R6
     - The drop rule dropped a blob at distance 31, one line before the
       writer begins the line that reuses its top line's slot, although only
       a blob whose top line has been overwritten may be dropped.
     - Medium
     - The head is fetched while its top line is intact (age up to 31, or
       32 before the first beat of line ``T + 32``). The writer holds
       ``pix_ready`` low rather than begin a line in a slot that a running
       fetch still has to read (Curacao-DFC specification, Writer hold).
     - ``test=overwrite``: fetch against drop at the exact beat, and the
       writer hold.
   * - R7
     - The power grid ran met1 rails and met4 straps over the banks, whose
       LEF obstructs met1 and met2 entirely and met3 and met4 over 97 to 98%
       of the area. Every met4 strap across a bank lies on the bank's own met4 and
       shorts to it, and straps brought to the band-facing edges land on the
       ``dout1`` pins.
     - High
     - met5 horizontal straps run over the whole die. met1 rails and met4
       straps run only in the band, the gaps and the channels, clear of bank
       edges and pins, with a VDD and VSS pair in each gap. Over each bank,
       met5 drops via4 onto the bank's met4 supply stripes (Curacao-DFC
       floorplan, Power grid).
     - The power grid stage and sign-off's grid, routing, DRC and LVS checks
       on the first full layout pass, with a picture of the grid. Not yet
       run, because no layout has been made.
   * - R8
     - The writer has completed 1,020 lines and the fetch is idle. A small
       speck with top line 1,017 (age 3) is queued, then a tall defect that
       has just closed, with top line 1,000 (age 20). Only the head could be
       fetched, and it waits for age 16 at 1,033 completed lines. Line 1,032
       begins first and overwrites line 1,000, so the tall defect is dropped
       after the fetch has stood idle for 12 lines.
     - Medium
     - The queue keeps arrival order, and the entry considered is the first
       one whose age is 16 or more. Younger entries ahead of it stay in
       place. That entry is dropped if its top line is overwritten and
       fetched otherwise, and the writer hold applies to it. Results are
       matched by tag, and their order across blobs is free (Curacao-DFC
       specification, Queue).
     - ``test=overwrite``: the speck and the tall defect of this case, with
       both tags expected as results, their words computed from the lines
       sent, and ``DROP_STALE`` unchanged.
   * - R9
     - The block is disabled and the ring writes tree 3, offset 5 (bank 1,
       word 69). ``rst_n`` falls just before a ``clk`` edge and clears the
       bank's address and write enable inside the macro's setup and hold
       window. The macro can take the write at a partial address such as
       word 5, which belongs to tree 1, and later classes are wrong without
       any error.
     - High
     - ``rst_n`` is synchronized into ``clk`` for assertion as well as
       release. A flop first deselects every bank and holds it deselected
       until the release, and the internal core reset asserts one cycle
       later, so everything the reset clears changes only after a ``clk``
       edge (Curacao-DFC specification, Clocks, resets and modes).
     - ``test=handshake``: ``rst_n`` falls at eight phases of the ``clk``
       cycle and at eight cycle offsets during a write of that word, and the
       whole tree image is read back. Every run also checks that the core
       outputs change only at a rising ``clk`` edge.
   * - R10
     - A write packet is passing through block 2 when its ring reset is
       pulsed. Blocks 3 and 4 receive a short packet and take the next
       packet's header and address as its missing bytes, and block 2 leaves
       reset in mid-packet and takes a data byte as a header. Every later
       packet is misaligned, and real registers are written with wrong
       values.
     - High
     - A packet is one unbroken run of valid bytes followed by at least one
       idle cycle, so every decoder restarts at the next packet. A run cut
       before its request byte is not acted on, and one cut later makes its
       access exactly as sent, which the host repeats without harm. After a
       ring reset the block takes no byte until it has seen
       ``ring_in_valid`` low (Curacao-DFC interface, Packets).
     - ``test=handshake``: a ring reset at each byte of a write packet that
       goes on arriving, then a write and read back, two runs one byte short,
       and the whole tree image read back. ``test=ring_reset``: a packet in
       the first cycle after each release comes back whole or not at all.
   * - R11
     - A frame runs past 8,192 lines. A blob at line 8,200 arrives with line
       index 8, and blobs near line 8,191 arrive when the current frame's
       count of begun lines has wrapped to a few lines. The index resolves to
       the wrong line or to none, so every blob after line 8,191 of the
       frame is dropped.
     - Medium
     - The line index is the blob's line number within its frame modulo
       8,192. It resolves to the latest line begun whose number within its
       frame is congruent to it, in the current frame first and then in the
       previous one (Curacao-DFC specification, Resolution).
     - ``test=markers``: a frame of 8,230 lines with blobs at lines 8,188,
       8,191 and 8,200, each expected as a result, with no drop counted.
   * - R12
     - Run ``pass3`` misses setup at the slow corner by 2.742 ns on 72
       endpoints, all on one path: the writer's line count through the queue
       selection, the fetch's start decision and its hold outputs, back
       through the writer's distance compare to the enable of its 32-bit
       input register, about 40 cells. A missed setup there can write a beat
       into a slot that the fetch still reads, or lose it, without any sign.
     - High
     - The fetch gives the writer its registers alone: ``hold_valid`` is the
       reading flag and ``hold_top_line`` the registered top line. A line
       start at the edge after the fetch starts is therefore taken, and kept
       in the input register while it would overwrite a line still to be
       read. The ``DROP_STALE`` pulse is registered in the fetch as well
       (Curacao-DFC specification, Writer hold).
     - ``test=overwrite`` and ``test=writer_hold``, and the bench's overwrite
       check on every run. Post-synthesis timing at ss without wires: the
       worst path into the writer's input register went from +3.77 ns over
       28 cells to +6.79 ns over 11. No routed run has been made with it.

Corrected figures
-----------------

The review also corrected four of the plan's figures, which the Curacao-DFC
floorplan now derives. The second cycle of the node loop takes 9 to 10 ns of
about 11 ns at the slow corner, not 6.2 ns, which makes it the tightest stage
of the block. The rotation wire from column 0 to the band centre reaches
2.1 mm, about 5 ns with its 4:1 select. The bank read leaves 4.9 ns for wire
and skew after a scan flop's 0.4 ns setup. Five bank columns leave gaps of
about 46 um at the 48% core. The gaps came out at 38.6 um at the first
placement. Sign-off timing of the first routed runs is in the run table; its
worst paths lie in the pixel writer, not in the node loop.

Later changes to the architecture are reviewed in the same way and added to
this table.
