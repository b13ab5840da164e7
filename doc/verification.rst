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
  show ``pix_ready``, ``desc_ready`` and ``res_valid`` low. Ready rises at
  the edge after the release, so the first beat and descriptor are taken at
  the second edge after it, and from the cycle after that edge the usual
  ready rules apply again. Because a change of ``rst_n`` just before an edge
  may be taken one edge late, the sequence is followed a second time with
  such a change delayed, and the ports are judged only where both agree.
- An assertion in the core reset synchronizer checks between ``clk`` edges
  that the bank stop is active whenever the internal core reset is. The
  pulse of ``rst_n`` seen at a single edge in the ``core_reset`` run hits it.
  It was seen to fail there on a synchronizer whose stop flop follows the
  second stage alone, which releases the stop at edge 4 and the reset at
  edge 5.
- The ring monitor checks that each byte leaves one ``ring_clk`` cycle after
  it arrives, with the header's hop count decremented, that only the target
  changes bytes 15 to 19, and that no byte after the 20th of a run is
  changed. It frames packets as the interface does: a packet is one unbroken
  run of valid bytes, and after a ring reset nothing may leave the block
  until it has seen ``ring_in_valid`` low, where an idle cycle at the edge
  that releases the reset counts.

- The bench numbers the lines that it sends and resolves each descriptor to
  its top line ``T`` by the rules of the specification. For each result it
  takes the descriptor last sent with that tag and checks the writer hold at
  the ports. A fetch starts two edges after its descriptor's transfer at the
  earliest, so line ``T + 32`` may not begin before that edge. Of lines
  ``T + 33`` on, only the one beat that waits in the writer's input register
  may be taken before the reads can have ended, and the next beat must come
  at least 35 edges after the descriptor (32 reads at 8 PPC). The bound is
  exact for a blob fetched at once and looser for one that waited.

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
       ``T + 32``, line starts offered during a fetch, a one-beat line
       ``T + 32`` followed at once by line ``T + 33``, and the speck and tall
       defect of R8
     - Fetch against drop at the exact beat, the hold windows, the first beat
       of line ``T + 33`` taken and the next one held for the reads, both R8
       tags as results with ``DROP_STALE`` unchanged
     - R6, R8, R12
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

The overwrite check was seen to fail on two copies of the RTL that were
broken on purpose and not kept, each built and run with sign-off's bench
commands. With ``hold_valid`` tied low in the fetch, the ``writer_hold`` and
``overwrite`` runs failed with ``beat 4226 of line T+33 on taken 4 cycles
after it, while its fetch could read`` and the same for beat 8322. The
results of ``overwrite`` still matched there, so only this check and the hold
windows saw the fault. With the drop rule ignoring ``line_begun``,
``overwrite`` failed with ``descriptor 8 fetched, but line T+32 began 1 cycles
after it``.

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

The generator gives each result record the index of the oldest descriptor in
the queue, which names the wrong descriptor when a blob is fetched ahead of a
younger one. The overwrite check therefore finds the descriptor by tag. The
latency probes are single blobs in an idle block and are not affected.

At the tree banks the bank stop at edge 3 of the core reset sequence is not
seen at the ports, so the bench cannot tell a tree word access made at edge 3
from one dropped at edge 4. The handshake run accepts either, as long as the
word holds the old or the new value and no other word changes.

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
- The shape unit's row 1 taken as hit in the search for a slice's first row
  (sky130 level). At 8 PPC a slice has two rows, and its rows enter the
  bounds only when one of its pixels is above the threshold. Row 0 then wins
  the search whenever it has a hit, and otherwise row 1 is the first row
  anyway, so the mutant is equivalent at 8 PPC. With four rows at 16 PPC it
  would move the top bound of a patch.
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

Four blocks on one ring
-----------------------

The chip carries four blocks on one configuration ring, and a second bench,
``tb/ring_chain_tb.sv``, builds that chain at RTL. The host's output feeds
block 0, each block's ring output feeds the next, and block 3's returns to the
host, so a packet for block ``n`` is sent with hop count ``n``. The blocks
share ``clk``, ``rst_n`` and ``ring_clk``, and each has its own
``ring_rst_n`` and its own pixel, descriptor and result streams
(``tb/ring_chain_lane.sv``). The banks use the four-state SRAM model of the
own checks, and the clock gate a behavioural model of the sky130hd cell
(``tb/ring_chain_cells.sv``). ``tb/ring_chain_cases.py`` plays each block's
lane through the reference model with the scenario classes of
``tests/gen_cases.py`` and writes ``tests/cases/ring_chain_*``.

.. code-block:: text

   make ring-chain

regenerates the vectors, builds the bench with Verilator (one thread) and
fails unless the run prints ``BENCH PASS`` and no ``BENCH FAIL``.

.. list-table:: Ring bench steps
   :header-rows: 1
   :widths: 16 42 42

   * - Step
     - Drives
     - Checks
   * - Configuration
     - Each block's own ``THRESHOLD``, ``SCALE0`` to ``SCALE3`` and tree
       image (638 writes in all), interleaved so that consecutive packets go
       to different blocks, then every word read back (638 reads), then the
       four enables
     - Every packet comes back as a run of 20 bytes with the hop count down
       by four, status ``0x00``, the read data that the model gives and every
       other byte as sent
   * - Classification
     - Each block 21 lines from its own band of the line library and 7 or 8
       blobs, with standard trees on blocks 0 and 2 and small trees on
       blocks 1 and 3
     - Every result by tag against the model, then ``BLOBS_IN``,
       ``RESULTS_OUT``, ``DROP_STALE``, ``DROP_UNRESOLVED`` and
       ``LINE_COUNT`` of each block
   * - Ring reset
     - With the blocks disabled and idle, a ring reset of block 1 after
       block 2 has taken ``L`` bytes of a packet for block 2 or 3, while the
       host goes on sending the packet to its end
     - Block 0 forwards the whole packet. Blocks 1, 2 and 3 forward one run
       of exactly ``L`` bytes, so block 1 drops the rest of the packet
       after its release. The host's run has the hop count down by four and
       every byte as sent, apart from read data where the run carries it. A
       write is made exactly as sent when ``L`` is 8 or more and not at all
       otherwise. The next packet to the target is done, and at the end
       every configured word of all four blocks reads back with only those
       writes changed

The cut points follow the interface (Curacao-DFC interface, Packets): the
target of a write raises its request at byte 7 and that of a read at byte 3,
so a run must carry that byte.

.. list-table:: Ring resets of block 1
   :header-rows: 1
   :widths: 12 30 20 38

   * - ``L``
     - Packet
     - Access
     - Shows
   * - 0
     - write, block 2, tree word 3
     - not made
     - no byte passes block 1, the host sees nothing
   * - 3
     - read, block 3, ``THRESHOLD``
     - not made
     - run one byte short of the read request
   * - 5
     - write, block 3, ``THRESHOLD``
     - not made
     - run inside the address and data bytes
   * - 7
     - write, block 2, tree word 1
     - not made
     - run one byte short of the write request
   * - 8
     - write, block 3, tree word 64
     - made
     - run that just carries the request byte
   * - 12
     - write, block 2, ``THRESHOLD``
     - made
     - run inside the gap bytes
   * - 17
     - read, block 2, tree word 64
     - made
     - bytes 15 and 16 carry the read data
   * - 19
     - write, block 3, tree word 2
     - made
     - run one byte short of the status byte

Run ``ring-chain`` at commit ``dc47fc6`` passed every step above, with 30
results over the four lanes and 2.0 ms of simulated time in 18 s after a
build of 2.5 minutes. Two scratch edits of the bench at commit ``c487409``,
whose code differs from it only in comments, were seen to fail. With the first
``THRESHOLD`` write of block 2 sent with hop count 3 in the vectors, the run
failed with 9 errors, in the read-back of block 2's ``THRESHOLD`` and in all
seven of block 2's results. With the bench expecting the write cut at byte 7
to be made, it failed on the read-back of that word.

What the ring bench does not check:

- It runs at RTL only. No netlist of the four blocks is simulated.
- Block 1's core is shown to survive its ring resets only by its registers,
  tree words and counters. Its streams had finished, so no traffic runs
  through the resets.
- Only block 1 is reset, and only with the blocks disabled. Resets of two
  blocks at once, of block 0 or 3, and a packet in the first cycle after
  the release inside the chain are not driven. The single-block
  ``ring_reset`` run covers the last case.
- A run cut before byte 19 never carries the status, so the host cannot see
  how a cut access ended, and the bench checks the access by reading back.
- The SRAM and clock gate models are the bench's own. Sign-off's runs of the
  main bench use its own models of the kit's cells.

IHP reference netlist
---------------------

The IHP SG13G2 build is synthesis only, so the full testbench and the
timing are run on the synthesized netlist.

Sign-off simulates the netlist with every run that the IHP design file
lists. That file had lacked ``writer_hold``, so until commit ``730af00``
the IHP netlist saw 11 of the 12 runs. Run ``ihp-gatesim``, ``signoff run
signoff/curacao_dfc_ihp.toml --only bench,gatesim -j 2`` at that commit,
gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 50 s
   OPEN  gatesim      12 of 13 items passed, 143 s
           error final/build: the configuration has no files.odb

Each of the 12 runs passed on the netlist from three random start states and
from all ones, 48 simulations in all. The open item asks for a routed
database, which the reference never has, and stands in the pending list.

``make sta-ihp`` runs ``flow/scripts/ihp_sta.tcl`` once for each corner, in
its own OpenSTA session, with the IHP ``func`` constraints. The slow session
judges setup and the fast one hold, and each also fails on an SDC query that
matches nothing or an unconstrained point. The target fails unless both
sessions print their own PASS line, so a session that cannot run fails too.
The macros have a fast view (``fast_1p32V_m55C``), which is taken with the
cells' ``fast_1p32V_m40C``. Its temperature differs from the cells' by 15 C.

.. list-table:: Post-synthesis timing, run ``ihp-sta`` at commit ``730af00``
   :header-rows: 1
   :widths: 18 12 14 40 16

   * - Corner
     - Judged
     - Worst slack
     - Worst endpoint
     - Below zero
   * - slow_1p08V_125C
     - setup
     - +4.523 ns
     - ``u_regs.g_counter[2].count[14]`` D
     - 0
   * - fast_1p32V_m40C
     - hold
     - -0.242 ns
     - ``B_ADDR[7]`` of all eight line-buffer banks
     - 487

The same sessions report, without judging them, hold at slow (-0.553 ns) and
setup at fast (+5.136 ns). Setup meets 80 MHz at the slow corner, as the
requirements ask. Hold at the fast corner fails, and ``make sta-ihp`` fails
with it:

.. code-block:: text

   worst hold slack -0.242 ns
     hold slack -0.242 ns at u_line_buffer.u_bank_0.u_macro/B_ADDR[7]
   487 endpoints with negative hold slack
   ihp_sta: FAIL: fast: hold slack is negative

Of the 487 endpoints, 455 are macro inputs driven straight from a flop. The
line-buffer banks need up to 0.30 ns of hold on ``B_ADDR`` at the fast
corner, and a flop's clock to output is about 0.11 ns with ideal clocks and
no wires. They are ``B_ADDR`` (48, worst -0.242 ns), ``A_DIN`` (256,
-0.170 ns), ``A_ADDR`` (32) and the enables (32) of the line-buffer banks,
and ``A_DIN`` (64, -0.234 ns), ``A_ADDR`` (18, -0.178 ns) and the enables (5)
of the tree banks. The other 32 are ``desc_data`` inputs to
``u_desc_queue.pending_desc`` (-0.026 ns), whose minimum input delay is 0.
No hold repair runs on the reference, since it gets no layout, so this miss
stays open until the synthesis of the reference inserts hold buffers or the
reference is placed. With the core clock at 6 ns in a scratch copy of the
constraints, the slow session failed on setup (-1.977 ns), and with the
constraints missing both sessions failed.
