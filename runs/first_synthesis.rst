First synthesis and the number of taps
======================================

The plan sized the block at about 100,000 cells with TAPS at 8, and allowed TAPS from 4 to 8 to reach that size.
We synthesised the complete RTL at TAPS 8 with the slow-corner Liberty of the cells and SRAMs and the technology LEF, keeping every register (synthesis run on the RTL of commit 223188d, netlist build/synth/hearnet.v).

.. code-block:: text

   64486  1790507.856 cells
   Chip area for module '\hearnet': 1790507.856057
     of which used for sequential elements: 479830.781250 (26.80%)
   9691   474750.461   sg13g2_dfrbpq_1
     35     1079.568   sg13g2_slgcp_1

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, SRAMs included
     - 64,486
   * - registers
     - 9,791
   * - clock gates
     - 35
   * - area, SRAMs included
     - 1.79 mm2
   * - SRAM area
     - 0.79 mm2

The block stays well below 100,000 cells at the largest allowed TAPS, so TAPS stays at 8 and the planned size is corrected to about 65,000 cells in the plan.
Nothing was added to reach the old figure.
The shadow filter array is about 45,000 of these cells, most of them in the 32 multipliers of 18 by 12 bits and the row pipelines that back-to-back samples need.

The synthesis estimate still showed -0.93 ns at the NLMS normaliser (recip_8 to scaled_i), which is the synthesis tool's own path report before any layout repair.
Placement with the layout's repair met every clk_line data path (layout run 11 in runs.rst), so no RTL change was made for it.
