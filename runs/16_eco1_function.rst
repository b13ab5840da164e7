Run eco1-function: the function of engineering change 1
=======================================================

Engineering change 1 adds the locked register ``MARGIN`` at ``0x0003`` and
sets the tie flag (``res_data[14]``) when another class sum lies within
``MARGIN`` of the greatest (Curacao-DFC specification, Engineering change 1:
near-tie margin). Release 1.1 stays as it is, so the change is a patch,
``eco/curacao_dfc_eco1.patch``, that ``make eco1-src`` applies to a fresh copy
of the sources in ``build/eco1/src``. This run covers the RTL, model and
testbench of that copy on both levels, and the IHP reference synthesized from
it. The layout ECO on the sky130 block is a separate run.

The patch now takes the tie flag one cycle after the argmax, and the latency
grows from 94 to 95 cycles. The first version of the patch, with the flag in
the cycle of the last leaf, is superseded (below).

Change
------

``dfc_regs`` decodes ``0x0003``, holds ``MARGIN[11:0]`` behind its own clock
gate ``u_margin_gate``, puts it under the lock with ``THRESHOLD``, the scales
and the tree window, and reads it back with zeros above bit 11.
``curacao_dfc`` carries the 12-bit ``margin`` to the tree engine, since the
top level is the only place where the two modules meet, and sets
``STATUS[5]`` (result waiting) in the cycle in which the engine hands a
result to the result buffer.

In ``dfc_tree_engine`` the argmax still works on the next-state class sums in
the cycle of the last leaf, and its one-hot winner is now registered
(``win_q``) beside the class sums. In the next cycle, while
``result_pending`` is set and ``class_sum`` still holds the blob's sums, the
registered winner picks the greatest sum, and each other class takes the
sign of ``MARGIN + sum_j - greatest`` in 14 bits. That is four compares
where the first version had twelve. A carry-save stage folds the three terms
into two, so each compare is one 14-bit carry chain. Every operand is a plain
vector extended by hand, ``MARGIN`` with zeros, so no signed and unsigned mix
can turn the compare unsigned and nothing wraps (review finding E1). The
result word, class sums included, is handed to the result buffer from
``class_sum`` in that cycle. The sums restart from zero in the same cycle, as
in release 1.1, so the blob interval stays at 48.

The engine's ``busy`` is that of release 1.1, so the engine reads idle in the
hand-off cycle. A ``MARGIN`` write accepted in that cycle takes effect at the
clock edge that also captures the flag, so the flag still sees the old value.
A poll of ``STATUS`` in that cycle would read an idle block with no result
waiting, which is why ``STATUS[5]`` also covers the hand-off. An earlier
version of the patch kept ``STATUS[5]`` as it was and put ``result_pending``
into ``busy`` instead. That changed the lock of every locked register, and
the netlist change of the layout ECO then reached into the register block's
access state machine and the tree banks' configuration port, so it was
replaced.

The model is untimed and needed no change. Its ``classify`` and
``result_word`` take the margin, and ``Block`` holds ``MARGIN`` under the lock
rule. ``tests/gen_cases.py`` adds the near-tie sets to the ``trees`` run (ten
root-leaf images, one blob under each of two to three margins), ``MARGIN``
reads, writes, reserved bits and refusals to the ``config`` run, and
``MARGIN`` 40 to the ``random`` run. The address-map test no longer reads
``0x0003`` as unmapped. The other nine runs keep ``MARGIN`` at 0, and their
regenerated case files are byte for byte those of release 1.1, which is the
check that ``MARGIN`` 0 gives release 1.1's results.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Does
   * - ``eco1-src``
     - copies the sources to ``build/eco1/src``, applies the patch with
       ``patch -p1 --fuzz=0``, and fails if the locked limits files differ
       from the project's
   * - ``eco1-model``
     - the model's unit tests, then the case files against a fresh run of
       their generator (``diff -r``)
   * - ``eco1-function``
     - ``signoff lock`` in the project, then ``signoff run
       eco/curacao_dfc_eco1.toml --only
       lock,design,bench,coverage,mutants,faults -j 4`` in the copy, into
       ``build/eco1/signoff/function``
   * - ``eco1-ihp``
     - the copy's own ``synth-ihp``, ``sta-ihp`` and database targets
       (output in ``build/eco1/src/build/curacao_dfc_ihp``), then ``signoff
       run signoff/curacao_dfc_ihp.toml --only
       lock,design,bench,coverage,mutants,gatesim -j 4`` into
       ``build/eco1/signoff/ihp``
   * - ``eco1``
     - both of the above

``eco/curacao_dfc_eco1.toml`` is the sky130 configuration of release 1.1,
including ``signoff/curacao_dfc.limits.toml`` unchanged, with three
``[[fault]]`` entries added. Sign-off's mutant draw cannot be aimed at the new
logic, so the change's own faults are planted as patches in
``eco/faults/``: the compare off by one (``margin_off_by_one``, the carry in
dropped, so a difference equal to ``MARGIN`` sets no tie), ``MARGIN``
sign-extended (``margin_signed``), and the lock not applied to ``MARGIN``
(``margin_unlocked``). Each must fail the bench. The first two were rewritten
for the four compares on ``class_sum``, and all three apply to the patched
copy with no fuzz.

Our own checks were each seen to fail once on a bad input, on the first
version of the patch. A patch with one context line of ``dfc_regs.sv``
changed stopped ``eco1-src`` with ``Hunk #3 FAILED at 130``. A patch that
touches ``signoff/curacao_dfc.limits.toml`` stopped it with ``eco1: the patch
changes signoff/curacao_dfc.limits.toml``. A patch with one digit of
``trees_results.hex`` changed stopped ``eco1-model`` at the ``diff -r``. The
new unit tests run against the release 1.1 model fail with 5 errors. The
targets have not changed since.

Runs
----

The runs were made on branch ``wt_f95``, each at ``-j 4``. The first four
ran the version with ``result_pending`` in ``busy``, and ``eco1-final`` the
patch as committed:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Patch
     - Result
   * - ``eco1-ihp``
     - commit ``de0c20f``, the new RTL without the document changes
     - ``make -j 2 eco1 THREADS=4``: synthesis and ``sta-ihp`` passed, then
       SIGNOFF PARTIAL with design, bench, coverage, gatesim and mutants
       passed and lock N/A in the copy
   * - ``eco1-function-rtl``
     - commit ``de0c20f``
     - ``make eco1-function`` in the same make as ``eco1-ihp``: LOCK PASS,
       then SIGNOFF PARTIAL with design, bench, coverage, mutants and faults
       passed and lock N/A in the copy
   * - ``eco1-function``
     - commit ``c04c548``, the patch as committed
     - ``make eco1-function THREADS=4`` on its own: LOCK PASS, then SIGNOFF
       PARTIAL with design, bench, coverage, mutants and faults passed, and
       figures equal to those of ``eco1-function-rtl``
   * - ``eco1-ihp-final``
     - commit ``c04c548``
     - ``make eco1-ihp THREADS=4`` on its own: the same netlist as
       ``eco1-ihp`` (byte for byte), the same ``sta-ihp`` figures, then
       SIGNOFF PARTIAL with the same checks and figures

   * - ``eco1-final``
     - the patch of commit ``cac2059`` without its last document sentence
     - ``make -j 2 eco1 THREADS=4``: synthesis and ``sta-ihp`` passed, LOCK
       PASS, then SIGNOFF PARTIAL on both levels with design, bench,
       coverage, mutants and faults (sky130) and design, bench, coverage,
       gatesim and mutants (IHP) passed

Commits ``de0c20f`` and ``c04c548`` differ only in the patch's documents, and
so do ``eco1-final``'s patch and that of ``cac2059``. The figures below are
those of ``eco1-final``.

The first version, superseded
-----------------------------

The first version of the patch made the twelve pairwise compares beside the
argmax, from the next-state sums, so that the flag left with the class in
the cycle of the last leaf and the latency stayed at 94. It passed the same
checks (runs ``eco1-function`` and ``eco1-ihp`` on branch ``wt_eco1``), but
on the placed ECO database, timed with placement estimates at ss_100C_1v60,
the tie flag missed setup by 6.654 ns with the new cells unsized (run
``eco1-placed``) and by 5.758 ns after ``repair_design`` on the new nets (run
``eco1-size``). The cut-point nets are release 1.1's own and were left as
they were, and ``repair_timing`` stopped on a ``dont_touch`` net with
ODB-0372. The argmax alone had 1.3 ns of slack on that path, so the compare
could not be made to fit beside it, and the flag now takes one more cycle as
the review's finding E3 foresaw. Every figure of the first version is
superseded by this run's, and its column below is kept for comparison only.

Two fixes from the first version's runs remain in the patch. The IHP
level's ``+clock_gates`` run raises ``scan_en`` so that every gated register
takes the last ring write's data, which set ``MARGIN`` to ``0xA5A``, and the
16 blobs that follow expected release 1.1's exact-tie flag. The bench now
clears ``MARGIN`` before it enables the block for those blobs. The fault
``margin_unlocked`` first left ``is_margin`` out of ``is_locked``, which also
unmapped the register, so it now removes ``MARGIN`` from the refusal alone.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.1 (run ``pass7``)
     - first version, 94 cycles (superseded)
     - this patch (``eco1-final``)
   * - Bench runs (sky130 level)
     - 12 of 12
     - 12 of 12 (16 of 16 items)
     - 12 of 12 (16 of 16 items)
   * - Blob interval, dropped, latency
     - 48, 0, 94
     - 48, 0, 94
     - 48, 0, 95 (both levels)
   * - Coverage (sky130 level)
     - 100% of lines, 429 of 430 branches
     - 1,062 of 1,062 lines, 433 of 434 branches
     - 1,064 of 1,064 lines, 433 of 434 branches
   * - Mutants (sky130 level)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Faults caught
     - \-
     - 3 of 3
     - 3 of 3
   * - IHP bench runs on the RTL, coverage
     - 12 of 12
     - 12 of 12, 100% of lines, 433 of 434 branches
     - 12 of 12 (16 of 16 items), 1,064 of 1,064 lines, 433 of 434 branches
   * - IHP mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - IHP bench on its netlist (gatesim)
     - 24 of 24 items
     - 24 of 24 items
     - 24 of 24 items (12 runs on the synthesized and the database netlist,
       4 starts each)
   * - IHP cells after synthesis
     - 32,728
     - 33,239
     - 32,880
   * - IHP setup slack at slow_1p08V_125C
     - +4.856 ns
     - +4.854 ns
     - +4.803 ns, 0 endpoints negative
   * - IHP hold at fast_1p32V_m40C (reported only)
     - -0.242 ns
     - -0.242 ns
     - -0.242 ns

``sta-ihp`` printed::

   worst setup slack 4.803 ns with clk at 12.5 ns
     setup slack 4.803 ns at u_result.spare_full$_DFF_PN0_/D
   0 endpoints with negative setup slack
   ihp_sta: PASS: slow

The version with ``result_pending`` in ``busy`` gave +4.569 ns at the
gradient unit's ``u_hog.pair_magnitude[39]``, which the change does not
touch, so that loss came from synthesis mapping the whole netlist
differently.

The uncovered branch is release 1.1's own (``dfc_line_writer.sv:73``, the
two-line close). No mutant of the draw fell in the near-tie compare, which
is what the faults are for. The faults were caught as follows (run
``eco1-function``, the same in ``eco1-final``)::

   margin_off_by_one: caught by bench:run/test=trees: BENCH FAIL: result 21 (descriptor 21): expected fd4fd4fa8e876016, seen fd4fd4fa8e872016
   margin_signed: caught by bench:run/test=trees: BENCH FAIL: result 71 (descriptor 71): expected e00e00e00ffe4048, seen e00e00e00ffe0048
   margin_unlocked: caught by bench:run/test=config: BENCH FAIL: write 0003: status 00, accepted 00000010

In ``eco1-final`` the sky130 survivors are release 1.1's (the ring side's
synchronizer first stage without reset, the fetch's read issue stuck at 1,
and the moments unit's ``closing[1]``). In ``eco1-function``, on the version
with ``result_pending`` in ``busy``, the draw was different and one more
survived::

   survivor 7 (all): rtl/dfc_feat_shape.sv:124: u_shape.row_hit[1] stuck at 1 in 'first_row = ROW_BITS'(y);', in the logic of u_shape.first_row

The first version's run drew the same mutant and proved it equivalent. Here
it was not proved in either ``eco1-function-rtl`` or ``eco1-function``
("0 others proved equivalent"), so sign-off counts it as a survivor. At 8 PPC the mutant
changes ``first_row`` only when no row of the slice is hit, and then no
column is hit either, so the bounds are not updated and no test can see it.
It is listed as a miss of that run. The IHP survivors
are those of release 1.1, including the tree wrapper's read enable during
writes.

The tie flag's path was timed on its own in the IHP netlist of the version
with ``result_pending`` in ``busy``, at slow_1p08V_125C, with ideal clocks
and the project's IHP constraints (an ``sta`` session of ours, not a project
script). It now starts at ``win_q``
and reaches the result buffer (``u_result.out_word[14]``) at 3.326 ns,
against 5.844 ns in the first version. The argmax reaches ``win_q`` at
4.659 ns, and the class sums reach their registers at 4.034 ns.

We also tried one fault that is not among the ``[[fault]]`` entries:
``STATUS[5]`` without the hand-off term, on a copy of the patched sources,
``signoff run eco/curacao_dfc_eco1.toml --only bench`` with its own output
folder. The bench passed, 16 of 16 items. Its register reads cross to the
ring clock and take many core cycles, and none of them is aimed at the single
hand-off cycle, so the bench cannot see the term. This is listed below.

Open
----

- The layout ECO has not been repeated with this RTL. The timing that made
  the change (runs ``eco1-placed`` and ``eco1-size``) is of the first
  version, so the new paths are not yet timed at ss on a sky130 database of
  this patch (E3). The review's E2 (scan), E4 (filler and the new clock gate
  ``u_regs.u_margin_gate``) and E5 (frozen layers) belong to that run as
  well, and the four new ``win_q`` flops are further plain flops for E2.
- The 16 PPC configuration has not been run with the change. Its latency
  should be 79 cycles.
- Mutant 7 of the sky130 draw of ``eco1-function`` survived, not proved
  equivalent, as above. It was not drawn in ``eco1-final``.
- The bench does not see the hand-off term of ``STATUS[5]`` (the fault
  tried above). No test reads ``STATUS`` in that cycle.
- ``lock`` is N/A in the copy, which has no locked files beside it. The make
  target runs ``signoff lock`` in the project instead and compares the
  copy's limits files with the project's.
- The sky130 level's ``gatesim`` was not run, since there is no resynthesized
  or routed sky130 netlist of this patch.
