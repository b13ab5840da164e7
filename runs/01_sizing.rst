Sizing: pixels per cycle
========================

Run ``sizing`` synthesized the whole block at commit ``f0610dd`` with the
project's Yosys script (``flow/scripts/synth.tcl``) for both kits and both
accepted values of ``PIXELS_PER_CYCLE``, each at the slow corner of its kit.
The rule is to build the value whose sky130 count lies nearest the planned
36,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 18 20 22

   * - Kit
     - PPC
     - Cells
     - Cells without buffers and ties
     - Standard-cell area (um2)
     - IHP setup slack at slow_1p08V_125C
   * - sky130hd
     - 8
     - 39,293
     - 37,307
     - 265,632
     -
   * - sky130hd
     - 16
     - 54,037
     - 51,588
     - 347,054
     -
   * - IHP SG13G2
     - 8
     - 31,865
     - 29,960
     - 505,383
     - +3.464 ns
   * - IHP SG13G2
     - 16
     - 42,935
     - 40,525
     - 640,371
     - +3.329 ns

At 8 the sky130 count is 3,300 over the estimate, at 16 it is 18,000 over, so
the block is built with 8. The counts include 24 clock gates and, on sky130,
4,619 flip-flops before scan replacement. The function is the same at both
values, and nothing was padded or cut to reach a count.

The choice had a cost that the plan foresaw. At 8 pixels per cycle a patch
takes 32 slices, and the first RTL measured 99 cycles from descriptor to
result, over the limit of 96. We took five cycles out of the drain (the units'
raw registers became the vector's back buffer, the histogram lost two stages,
the argmax moved into the last leaf's cycle), which gave 94 at 8 and 78 at 16
in the testbench's latency run on the same commit. The rate held at one blob
per 48 cycles with no drops at both values.

Mapping
-------

An earlier snapshot of the RTL (before commit ``8be46da``) was mapped with
13 ABC scripts on sky130 at 16 pixels per cycle, timed at ss_100C_1v60 with
ideal wires. Yosys's default script gave the fewest cells (41,594) but missed
12.5 ns by 2.86 ns, because its adders came out as ripple chains at about
0.8 ns a bit. The script now in use (plain ``map`` for least delay with area
recovery, after Yosys's own first pass) met it with 1.41 ns to spare for 23%
more cells, the least area of the scripts that met the clock. IHP keeps
Yosys's default script, since the delay scripts doubled its count and gave
less slack. The comparison was not repeated on the final RTL, and the cell
counts above move by a few hundred between near-identical runs.

What was not checked: the IHP hold slack (setup alone is judged by the
project's IHP timing script), and the sky130 counts after scan replacement,
which swaps flops one for one.
