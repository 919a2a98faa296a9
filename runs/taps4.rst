TAPS 4 as a second configuration
================================

The block is released at TAPS 8, the largest number of shadow taps that the plan allows (it allows
4 to 8, as the record of the first synthesis says).
TAPS now comes from the define HN_TAPS when it is given, and stays 8 when it is not, so the
released configuration builds exactly as before.
We built TAPS 4 to see that the RTL, the model and the testbench hold at the other end of the range,
and to measure its size.

Change
------

The TAPS line of the package takes the define, and the testbench sets its own TAPS from the same
define.
The model's case generator writes a second set of cases at TAPS 4 into tests/cases/taps4.
Its echo paths are the first four taps of the TAPS 8 paths, so that both sets draw the same random
numbers and each case keeps its timing (the backpressure case needs its retrain in block 7 at both).
``make bench-taps4`` builds the testbench at TAPS 4 in build/tb_taps4 and runs every run of the
bench on these cases, with the pass rule of ``make bench``.

The TAPS 8 netlist did not change.
We synthesized the released sources (commit 87d782d) with the synthesis script as it stands, and
the changed sources with the script that takes the define (see Size), no define given, both with
four threads.
The two netlists have the same SHA-256, which is also that of build/synth/hearnet.v as the flow
rebuilt it from the changed package with eight threads.

.. code-block:: text

   fc021814f8411798abd098561c3c3ae155aba8a1f0e0e2c7d8a8dbf15c71c489  released sources, TAPS 8
   fc021814f8411798abd098561c3c3ae155aba8a1f0e0e2c7d8a8dbf15c71c489  changed sources, TAPS 8
   fc021814f8411798abd098561c3c3ae155aba8a1f0e0e2c7d8a8dbf15c71c489  build/synth/hearnet.v
   bf93b23ce25bca12dce376ca71f1e663fdf5ec3c9d6ff6c9b5920be5c1fda7a1  changed sources, TAPS 4

Testbench
---------

Every one of the twelve runs passed at TAPS 4 (``make bench-taps4``), saturate included. Saturate has since become a bench of its own, and the target runs the other eleven.
The same binary fails ten runs when it is given the TAPS 8 cases, on rows that match no model row,
so the runs do see the number of taps.

Size
----

The synthesis at TAPS 4 used the synthesis rule of the Makefile with the define passed to the RTL
reader (SYNTH_DEFINES), which ``make synth-taps4`` now does into build/synth_taps4.
Cells are counted as instances in the flat netlist.
Standard cells alone give sign-off's synth_cells figure (64,674 at TAPS 8 in sign-off run 4), and
the SRAM macros are counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS 8
     - TAPS 4
     - Change
   * - standard cells
     - 64,674
     - 40,885
     - -36.8%
   * - SRAM macros
     - 14
     - 13
     - -1
   * - registers
     - 9,791
     - 7,374
     - -24.7%
   * - standard-cell area (um2)
     - 998,364
     - 679,104
     - -32.0%
   * - area with SRAMs (um2)
     - 1,790,594
     - 1,420,846
     - -20.6%
   * - synthesis estimate of WNS (ns)
     - -0.865
     - -0.861
     -

The first synthesis record puts about 45,000 of the TAPS 8 cells in the shadow filter array, most
of them in its 32 multipliers and the row pipelines, which scale with TAPS.
Halving TAPS should therefore save about a third of the cells, and the measured saving of 36.8%
is in line with that.
One coefficient SRAM (coef3, row bits 255:192) holds no tap at TAPS 4, and synthesis removes it,
so a TAPS 4 layout would place 13 SRAMs.

Not checked
-----------

TAPS 4 was not taken through layout, timing, gate-level simulation, coverage or mutants, and TAPS
5 to 7 were not built.
