Curacao-DFC verification
========================

The block is verified at its ports by one self-checking testbench,
``tb/curacao_dfc_tb.sv``, which instantiates ``curacao_dfc`` as ``dut`` with the
kit's SRAM models. The stimulus and the expected results come from the
reference model: ``tests/gen_cases.py`` plays each scenario through the model
and writes a program, line records, descriptors and result words to
``tests/cases``. The bench runs one scenario per ``+test=NAME`` plusarg and
ends with ``BENCH PASS`` or with a ``BENCH FAIL`` line for each error.

To run the bench, regenerate the vectors and let sign-off build and run it:

.. code-block:: text

   python3 tests/gen_cases.py
   signoff run signoff/curacao_dfc.toml --only design,bench

How the bench checks
--------------------

A few checks hold in every run:

- Results are matched to the expected words by their tag, because the order of
  results across blobs is free. A result that the model marks as possibly
  dropped (stale while results are held, or lost to a core reset) is given up
  only once nothing more arrives.
- ``pix_ready`` may be low only at a line start that a running fetch may
  hold, and ``desc_ready`` only in runs that fill the queue.
- With ``test_mode`` low, ``pix_ready``, ``desc_ready``, ``res_valid`` and
  ``res_data`` change only at a rising ``clk`` edge. The bench samples them
  just after each edge and just before the next one. A core reset cleared
  asynchronously between edges shows here, and it would reach the bank
  inputs at the same moment.
- The bench follows the core reset sequence of the interface edge by edge
  from the ``rst_n`` value that it samples at each rising ``clk`` edge. Up to
  and including edge 4 the ports work normally, and what was offered as
  ``rst_n`` fell must be taken by then. From edge 4 to the release they must
  show ``pix_ready``, ``desc_ready`` and ``res_valid`` low. Ready may rise in
  the cycle after the release, and from the cycle after that the usual ready
  rules apply again. Because a change of ``rst_n`` just before an edge may be
  taken one edge late, the sequence is followed a second time with such a
  change delayed, and the ports are judged only where both agree.
- The ring monitor checks that each byte leaves one ``ring_clk`` cycle after
  it arrives, with the header's hop count decremented, that only the target
  changes bytes 15 to 19, and that no byte after the 20th of a run is
  changed. It frames packets as the interface does: a packet is one unbroken
  run of valid bytes, and after a ring reset nothing may leave the block
  until it has seen ``ring_in_valid`` low, where an idle cycle at the edge
  that releases the reset counts.

Where a run checks a rule that the model has only just taken up, the generator
also writes an independent check. It computes the expected word from the
lines sent and the settings, requires that tag among the results whatever the
model predicted, and reads the drop counters against their values before the
scenario. Such a run fails if either the model or the RTL misses the rule.

The ring packet layout (byte positions, packet length, idle cycles between
packets) is set in one group of parameters at the top of the bench.

Runs
----

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 32 32 22

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - One blob every 48 beats at full line rate over two frames
     - Every result, the longest interval between results
       (``FIGURE blob_interval_cycles``) and no drop
     - Sustained rate, power activity
   * - ``latency``
     - Eight single blobs into an idle block, at the lane edges and inside
     - Worst latency from descriptor to ``res_valid``
       (``FIGURE latency_cycles``)
     - Latency target
   * - ``core_reset``
     - A core reset in mid-line with blobs in flight, a descriptor and four
       beats offered as ``rst_n`` falls, accesses during the reset and just
       after it, a beat and a descriptor offered during the reset, the first
       frame after it, blobs described after the next frame marker, a pulse
       of ``rst_n`` seen at a single edge, and a reset with ``test_mode`` high
     - Transfers up to edge 4 taken, ports quiet in reset, the waiting beat
       and descriptor taken within two edges of the release, ``STATUS``,
       counters and the results of the first complete frame, registers and
       counters cleared by the pulse
     - R5, resets
   * - ``ring_reset``
     - Ring resets at several bytes of packets while pixels and blobs run,
       each followed by a packet in the first cycle after the release
     - Forwarding and framing, that packet decoded whole, the core running
       on
     - R2, R10
   * - ``handshake``
     - Ring and core resets at every offset of a write and a read handshake,
       the core clock stopped mid-access, a core reset at eight phases and
       eight cycle offsets during a write of tree 3 offset 5, a ring reset at
       each byte of a write packet, write runs of 7, 8 and 19 bytes, a read
       run of 19 bytes, and two packets with no idle cycle between them
     - Each access made once as sent or reported as failed, the next packet
       decoded, a short run acted on exactly when it reaches the request
       byte, the second of two joined packets passed unchanged, and the whole
       tree image read back with only the written words changed
     - R2, R9, R10
   * - ``config``
     - Reset values, reserved bits, bad addresses and operations, other hop
       counts, a full tree image, locked accesses in traffic, a
       reconfiguration between blobs
     - Status codes, read values, results with the old and the new settings
     - R3, R4
   * - ``markers``
     - Lines before the first frame start, lane-edge columns, short, long
       and one-beat lines, a partial line closed by ``pix_sof``, descriptors
       against the current and previous frame, a frame of 8,230 lines, and
       ``SHORT_LINES`` driven to saturation
     - Results, clip flags, every counter, and the three blobs past line
       8,187 of the long frame
     - R5, R11, pixel beats
   * - ``backpressure``
     - A full queue with the stream stopped, every queue slot filled while
       disabled and the first two slots refilled behind older entries,
       random and long result stalls, results held past a wrap of the line
       count
     - ``desc_ready`` low when full, every blob fetched once with its own
       tag, held blobs dropped and counted
     - R1
   * - ``overwrite``
     - Blobs released at age 32 before and after the first beat of line
       ``T + 32``, line starts offered during a fetch, and the speck and tall
       defect of R8
     - Fetch against drop at the exact beat, the hold windows, both R8 tags
       as results with ``DROP_STALE`` unchanged
     - R6, R8
   * - ``writer_hold``
     - A ``pix_sof`` beat that closes line ``T + 32`` while an age-32 blob
       is fetched
     - That beat taken at once and the beat after it held until the fetch
       has issued its reads
     - Writer hold
   * - ``trees``
     - Deep trees with depth errors and child offsets that wrap, root leaves
       that force ties and the extreme class sums, exact single-patch images
     - Results and ``DEPTH_ERRORS``
     - Tree engine
   * - ``random``
     - Random gaps, frame starts, short and long lines, stale and
       unresolved descriptors, random ``res_ready`` (``+seed=1``)
     - Every result and counter that the model predicts
     - Ordinary operation

What the bench does not check
-----------------------------

The bench may not reach inside the design, so the bank inputs themselves are
not observed. For R9 the bench checks the core outputs for changes between
edges and reads back the tree image, but the RTL simulation writes the banks
at the clock edge only, so a write at a partial address cannot appear in it.
A check that the bank chip select, write enable, address and data change
only at a ``clk`` edge belongs in the kit wrappers as an assertion.

The writer hold for an entry that is selected behind a younger head is not
driven on its own.

At the tree banks the bank stop at edge 3 of the core reset sequence is not
seen at the ports, so the bench cannot tell a tree word access made at edge 3
from one dropped at edge 4. The handshake run accepts either, as long as the word holds the old
or the new value and no other word changes.

The interface lets ``pix_ready`` and ``desc_ready`` be high in the cycle after
the core reset's release but does not require it. The bench therefore holds
them to the usual ready rules only from the cycle after that, and accepts a
beat or descriptor waiting through the reset at the first or second edge after
the release. The RTL takes it at the second, which the ``core_reset`` run
prints as a ``BENCH INFO`` line.

The branch left uncovered is a ``pix_sof`` beat that also carries ``pix_eol``
while the current line holds beats, which no run sends.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic, and counts one as caught when some bench run fails or hangs with it.
The figures below come from ``signoff run signoff/curacao_dfc.toml --only
mutants`` and ``signoff run signoff/curacao_dfc_ihp.toml --only mutants`` on
the bench of commit ``853016a``.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``curacao_dfc`` (sky130)
     - 28 of 30
     - 19 of 20
   * - ``curacao_dfc_ihp``
     - 27 of 30
     - 19 of 20

The bench and coverage runs of both levels on the same commit (``--only
bench,coverage``) passed every run, with lines at 100% and branches at 429 of
430. On the synthesized netlists of both levels every run also passed from
the four starts of ``--only gatesim``. The sky130 final netlist was not built
for these runs, so the new scenarios have not run on it.

Two scenarios answer mutants that the other runs miss:

- The ``core_reset`` run ends with a bank stop sweep. For each bank ``j`` it
  writes zeros into slot ``j``, brings the writer back to that slot 32 lines
  later and cuts the line with a core reset, so that the beats taken at edges
  1 to 4 of the reset sequence carry 0xFF. After the reset a one-beat line in
  slot ``j`` leaves those words stale, and a blob at column 4 reads them. Four
  trees split the shape area at 2, 6, 10 and 14, so the class scores give the
  number of 0xFF words that reached the bank. The interface does not say how
  many cycles a beat takes to its bank, but every bank is deselected at edge
  3, so the count must be the same for all eight banks, and the beat taken at
  edge 4 must never land. The RTL lands one word in every bank. With the stop
  missing on the write select of bank 5, bank 5 lands two and the run fails.
- With ``+clock_gates`` the same run then fills the queue with 16 blobs while
  the block is disabled, writes ``THRESHOLD`` and the scales, and raises
  ``test_mode`` and ``scan_en`` for four ``clk`` edges with another
  descriptor held on ``desc_data``. Every clock gate then passes ``clk``, so
  the registers behind them take their D inputs: the queue slots take the
  descriptor at the port, the configuration registers take the data of the
  last ring write, and ``res_data`` changes while ``res_valid`` is low. The
  run reads the registers back changed and requires all 16 results to carry
  the port's tag. With the test enable of one queue slot's gate tied low, that
  slot keeps its own tag and the run fails.

The clock gate scenario runs on the IHP level alone. There the netlist is the
synthesized one without scan chains, where ``scan_en`` only opens the gates.
The sky130 bench also runs on the final netlist, whose chains are stitched, and
raising ``scan_en`` there shifts every flop. The sky130 configuration lists
``scan_en`` as an input held low, so sign-off would set aside a mutant that
shows only through a clock gate's test enable there. Shifting itself is left
to the scan shift simulation.

Both checks were seen to fail on a bad design. Each was run on a copy of the
RTL with one change: the write select of bank 5 without ``core_stop_n``, the
test enable of queue slot 4's gate tied low, and the test enable of the
threshold gate and of the result output gate tied low. Each failed its check
(``bank stop 5: 2 words of the cut line landed, 1 in bank 0``, a missing
result for tag ``ABC``, ``register 0002 kept 00110022``, ``res_data kept``).

These mutants survive, and none of them changes anything that the interface
defines:

- The first stage of the ring side's core-status synchronizer without its
  reset (both levels). After a ring reset the ring side then sees the
  acknowledge or the core-reset status as it stood at the releasing edge,
  where the design samples it first at the next edge. It differs only when
  that signal falls in the one ``ring_clk`` cycle after the release and a
  packet starts in that cycle. The access is then answered busy or core reset
  where it would have been made. Any two-flop synchronizer may see an
  asynchronous fall one edge later, and the interface does not say at which
  edge the ring side sees it.
- The fetch's read issue stuck at 1 in the read enables (both levels). The
  line buffer is then read on every cycle at the address of the queue head,
  and the captured words travel down the read path with ``slice_valid`` low,
  so no feature unit takes them. The extra reads show only at the banks'
  read pins.
- The moments unit's result register loaded on every cycle (control logic,
  both levels). It holds the same value until the next patch's first slice,
  and by the rule for ``patch_ready`` the feature vector has loaded its front
  buffer before that slice.
- The IHP tree bank's read enable held high during writes (IHP only). The
  macro then writes through, so its read data shows the written word after a
  ring write. The answer register takes it, but the reply to a write carries
  no read data, and the next read or tree walk reads its node afresh.

The bench may not reach inside the design, so these are left to the bank
pins and internal interfaces, which it cannot see. The bank stop sweep compares
the banks with each other, so a stop lost on every bank at once would pass it.
The clock gate scenario clocks the vector's front buffer and the spare result
register too, but does not check them, because the next blob overwrites both.
