IHP reference netlist
=====================

The IHP SG13G2 build is synthesis only. Run ``ihp-reference`` took the
netlist of the sizing run at commit ``f0610dd`` (8 pixels per cycle, the
line buffer on ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and the trees on
``RM_IHPSG13_1P_512x32_c2_bm_bist``) through two checks.

Timing. ``flow/scripts/ihp_sta.tcl`` reads the netlist with the
slow_1p08V_125C Liberty of the cells and the macros and the IHP ``func``
constraints, and fails on negative slack, an unconstrained endpoint or a
constraint that matches nothing. It printed:

.. code-block:: text

   worst setup slack 3.464 ns with clk at 12.5 ns
   ihp_sta: PASS

This is post-synthesis timing with ideal clocks and no wires. Hold is not
judged there, and a scratch run showed -0.55 ns of hold at the slow corner on
the tree banks' data pins, which need 0.78 ns of hold. That would be repaired
in a layout, which the reference does not get.

Testbench. ``signoff run signoff/curacao_dfc_ihp.toml --only gatesim`` ran
every testbench run on the netlist from three random start states and from
all ones:

.. code-block:: text

   ERROR gatesim      11 of 12 items passed, 81 s
           error final/build: the configuration has no files.odb

All eleven ``synth/test=...`` items passed from all four starts. The one
failing item asks for a routed database, which the reference level never
has, so it stands in the pending list with that reason.
