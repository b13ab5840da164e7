Run eco1-function: the function of engineering change 1
=======================================================

Engineering change 1 adds the locked register ``MARGIN`` at ``0x0003`` and
sets the tie flag (``res_data[14]``) when another class sum lies within
``MARGIN`` of the greatest (Curacao-DFC specification, Engineering change 1:
near-tie margin). Release 1.1 stays as it is, so the change is a patch,
``eco/curacao_dfc_eco1.patch``, that ``make eco1-src`` applies to a fresh copy
of the sources in ``build/eco1/src``. This run covers the RTL, model and
testbench of that copy on both levels, and the IHP reference synthesized from
it. The layout ECO on the sky130 block is a later run.

Change
------

``dfc_regs`` decodes ``0x0003``, holds ``MARGIN[11:0]`` behind its own clock
gate ``u_margin_gate``, puts it under the lock with ``THRESHOLD``, the scales
and the tree window, and reads it back with zeros above bit 11.
``curacao_dfc`` carries the 12-bit ``margin`` to the tree engine, since the
top level is the only place where the two modules meet.

In ``dfc_tree_engine`` the tie flag stays in the cycle of the last leaf. For
each of the 12 ordered pairs of classes the engine takes the sign of
``MARGIN + sum_j - sum_i`` in 14 bits, from the next-state class sums
``sum_next`` that also feed the argmax, and the argmax's one-hot winner picks
its own row. A carry-save stage folds the three terms into two, so each
compare is one 14-bit carry chain beside the argmax's 12-bit compares rather
than a subtraction after them (review finding E3). Every operand is a plain
vector extended by hand, ``MARGIN`` with zeros, so no signed and unsigned mix
can turn the compare unsigned and nothing wraps (E1).

The model's ``classify`` and ``result_word`` take the margin, and ``Block``
holds ``MARGIN`` under the lock rule. ``tests/gen_cases.py`` adds the near-tie
sets to the ``trees`` run (ten root-leaf images, one blob under each of two to
three margins), ``MARGIN`` reads, writes, reserved bits and refusals to the
``config`` run, and ``MARGIN`` 40 to the ``random`` run. The address-map test
no longer reads ``0x0003`` as unmapped. The other nine runs keep ``MARGIN`` at
0, and their regenerated case files are byte for byte those of release 1.1,
which is the check that ``MARGIN`` 0 gives release 1.1's behaviour.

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
(``margin_unlocked``). Each must fail the bench.

Our own checks were each seen to fail once on a bad input. A patch with one
context line of ``dfc_regs.sv`` changed stopped ``eco1-src`` with ``Hunk #3
FAILED at 130``. A patch that touches ``signoff/curacao_dfc.limits.toml``
stopped it with ``eco1: the patch changes signoff/curacao_dfc.limits.toml``.
A patch with one digit of ``trees_results.hex`` changed stopped ``eco1-model``
at the ``diff -r``. The new unit tests run against the release 1.1 model fail
with 5 errors.

Runs
----

Four runs were made on branch ``wt_eco1``, each at ``-j 4``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Patch
     - Result
   * - ``eco1-function``
     - commit ``c89c432`` without the document changes
     - ``make eco1-function``: SIGNOFF PARTIAL with design, bench, coverage,
       mutants and faults passed and lock N/A in the copy (``signoff lock``
       in the project: LOCK PASS)
   * - ``eco1-ihp-first``
     - commit ``c89c432``
     - ``make eco1-ihp``: synthesis and ``sta-ihp`` passed, then bench FAILED
       on ``test=core_reset +clock_gates`` (below) and the run was stopped
   * - ``eco1-ihp``
     - commit ``e2b36db``
     - ``make eco1-ihp``: synthesis and ``sta-ihp`` passed, then SIGNOFF
       PARTIAL with design, bench, coverage, gatesim and mutants passed and
       lock N/A in the copy
   * - ``eco1-function-final``
     - commit ``e2b36db``
     - ``make eco1-function`` in the same make as ``eco1-ihp``: LOCK PASS,
       then SIGNOFF PARTIAL with design, bench, coverage, mutants and faults
       passed, and figures equal to those of ``eco1-function``

The first IHP run failed one bench run::

   fail run/test=core_reset,clock_gates: BENCH FAIL: result 37 (descriptor 0): expected 0000000000040abc, seen 0000000000044abc
   BENCH INFO: register 0003 reads 00000a5a after scan_en, 00000123 before

The clock-gate run raises ``scan_en`` so that every gated register takes the
last ring write's data, and ``MARGIN`` now took ``0xA5A`` as meant. The 16
blobs that follow have class sums 4 and 0, and the bench expected the exact-tie
flag of release 1.1, while ``MARGIN`` 2,650 sets it. The bench now clears
``MARGIN`` before it enables the block for those blobs. Only the IHP level runs
``+clock_gates``, so the sky130 level could not see this.

In ``eco1-function`` the fault ``margin_unlocked`` left ``is_margin`` out of
``is_locked``, which also unmapped the register, and the bench caught it as a
bad access (``read 0003: status 03``) rather than as a missing refusal. The
fault now removes ``MARGIN`` from the refusal alone and keeps it mapped.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - before the change (run ``pass7``, the RTL of release 1.1)
     - ``eco1-function``
     - ``eco1-ihp``
   * - Bench runs (sky130 level)
     - 12 of 12
     - 12 of 12 (16 of 16 items)
     - \-
   * - Blob interval, dropped, latency
     - 48, 0, 94
     - 48, 0, 94
     - 48, 0, 94 (IHP level)
   * - Coverage (sky130 level)
     - 100% of lines, 429 of 430 branches
     - 1,062 of 1,062 lines, 433 of 434 branches
     - \-
   * - Mutants (sky130 level)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - \-
   * - Faults caught
     - \-
     - 3 of 3
     - \-
   * - IHP bench runs on the RTL, coverage
     - 12 of 12
     - \-
     - 12 of 12 (16 of 16 items), 100% of lines, 433 of 434 branches
   * - IHP mutants
     - 27 of 30, 19 of 20
     - \-
     - 27 of 30, 19 of 20
   * - IHP bench on its netlist (gatesim)
     - 24 of 24 items
     - \-
     - 24 of 24 items (12 runs on the synthesized and the database netlist, 4 starts each)
   * - IHP cells after synthesis
     - 32,728
     - \-
     - 33,239
   * - IHP setup slack at slow_1p08V_125C
     - +4.856 ns
     - \-
     - +4.854 ns, 0 endpoints negative
   * - IHP hold at fast_1p32V_m40C (reported only)
     - -0.242 ns
     - \-
     - -0.242 ns

The uncovered branch is release 1.1's own (``dfc_line_writer.sv:73``, the
two-line close). The mutant survivors are those of release 1.1: the ring
side's synchronizer first stage without reset, the fetch's read issue stuck at
1, and the moments unit's ``closing[1]``, and on the IHP level also the tree
wrapper's read enable during writes, as in release 1.1. No mutant of the draw fell in the new
logic, which is what the faults are for. The faults were caught as follows::

   margin_off_by_one: caught by bench:run/test=trees: BENCH FAIL: result 21 (descriptor 21): expected fd4fd4fa8e876016, seen fd4fd4fa8e872016
   margin_signed: caught by bench:run/test=trees: BENCH FAIL: result 71 (descriptor 71): expected e00e00e00ffe4048, seen e00e00e00ffe0048
   margin_unlocked: caught by bench:run/test=config: BENCH FAIL: write 0003: status 00, accepted 00000010

The last line is from ``eco1-function-final``, and the other two are the same
in both sky130 runs.

The tie flag's path was timed on its own in the IHP netlist at
slow_1p08V_125C, with ideal clocks and the project's IHP constraints (an
``sta`` session of ours, not a project script). It reaches the result buffer
at 5.844 ns, against 5.448 ns for release 1.1's exact-tie flag and 5.250 ns
for the class bits, so the margin compares cost 0.40 ns there. ``MARGIN[11]``
reaches the same flop at 2.108 ns.

Open
----

- The layout ECO has not been run. The review's E2 (scan), E4 (filler and the
  new clock gate ``u_regs.u_margin_gate``) and E5 (frozen layers) belong to
  it, and the new paths have not been timed at ss on a sky130 database (E3).
  On the IHP netlist the tie flag arrives 0.59 ns after the class bits,
  while the routed block has +0.136 ns of setup slack, so the layout ECO
  should time the tie flag first.
- ``lock`` is N/A in the copy, which has no locked files beside it. The make
  target runs ``signoff lock`` in the project instead and compares the
  copy's limits files with the project's.
- The sky130 level's ``gatesim`` was not run, since there is no resynthesized
  or routed sky130 netlist of the change yet.
