Electrical margin, SRAM clock skew and a rebuild that repeats
==============================================================

Sign-off run 4 passed layout run 33 with almost nothing in hand: the worst slew was 0.594 ns
against 0.5952 ns at an SRAM mask pin (u_capture.u_hist2.u_mem/A_BM[41]), the worst load 299.4 fF
against 300 fF at a flop output (u_shadow.u_nlms_norm.gain_q[14]), and the clock report put the
skew with SRAMs at 0.583 ns against 0.6 ns. Runs 35 to 40 find where those margins went and take
them back, with the RTL and the outline unchanged. The same commits freeze the outline in the
floorplan script and make the GDS repeat byte for byte.

Slew and load
-------------

The flow's slew and load repair keeps 25% in hand, but the last repair that touches the design is
the one on the detailed routes, and that repair calls slew and load repair only where a bare
limit is broken. On run 33's routed database, with every net extracted, a plain slew and load
repair with the 25% margin found 14 slew and 29 load misses besides the SRAM outputs (whose limit
the layout tool reads as zero), among them both of sign-off's worst pins: a 1.15 mm net from the
gain_q[14] flop (269 fF nominal, 1.11 times that at sign-off) and SRAM data pins driven by delay
cells and weak buffers that hold repair had left in front of them.

Run 35 made the routed repair extract every net exactly, which changed nothing here (sign-off then
failed load at 304.7 fF on u_capture.win_x[99]). Run 36 added a slew and load repair with the
margin on the extracted wires after the routed repair, an incremental route of the 27 changed
nets, and a second routed repair for hold. That is the fix. The margin is measured by
``make electrical-margin``, which takes each pin's own Liberty limit at sign-off's slow
extraction, because sign-off ranks pins by slack only, and a flop at 90% of 300 fF would stand
behind an SRAM output at 70% of 64 fF.

Skew with SRAMs
---------------

The clock report now times routed wires with sign-off's capacitance (nominal times 1.12 at the
slow corner and 0.88 at the fast). With it, run 37, whose tree is run 33's, read 0.618 ns of skew
with SRAMs, so the 0.02 ns of run 33 did not hold at sign-off's extraction. The SRAM clock pins
arrived 0.42 ns ahead of their interface flops, against the 0.35 ns asked of the tree builder,
and the register tree's late end lay 0.23 ns above its mean.

Four tries were made. Asking the builder for 0.30 ns (run 35) gave the same 0.40 ns of advance on
a tree 0.2 ns longer, and clk_line insertion went to 3.05 ns. A skew bound of 0.1 ns in place of
0.2 ns (run 38) gave 0.663 ns. A sg13g2_buf_16 in front of each SRAM clock pin (run 39) took 0.1 ns
of advance back at the clock tree stage, but the routed register tree spread to 0.47 ns, skew
rose to 0.661 ns and hold cells to 2.06% of the cell area. Sizing each SRAM's own leaf buffer
(a sg13g2_buf_16 driving the clock pin alone) down to sg13g2_buf_4 in its place (run 40) took
0.08 ns back without a new cell in the channels, and gave 0.557 ns.

.. code-block:: text

   mode   corner clock or tree  flops     min    mean     max    skew  SRAMs     min    mean     max all skew  advance
   func   slow   clk_line        9508   2.599   2.704   2.957   0.358     14   2.400   2.437   2.489    0.557  0.25/0.33/0.38
   func   fast   clk_line        9508   1.060   1.108   1.220   0.160     14   0.963   0.980   0.995    0.257  0.12/0.15/0.17

Before and after
----------------

Sign-off figures come from sign-off run 4 (layout run 33) and from sign-off run 5 (layout run 40,
rebuilt from a clean clone). The shares of each pin's own limit come from ``make
electrical-margin``, and the skew from ``make clock-report``, both at sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 40
   * - worst slew, sign-off, slow corner
     - 0.594 of 0.5952 ns (0.2% in hand)
     - 0.492 of 0.5952 ns (17.4% in hand)
   * - worst slew against its own limit
     - 0.594 ns at an SRAM pin (0.2%)
     - 0.501 ns at an SRAM pin (15.8%)
   * - worst load against its own limit
     - 299.4 of 300 fF (0.2%)
     - 250.0 of 300 fF (16.7%)
   * - skew with SRAMs, func slow
     - 0.618 ns (run 37, the same tree)
     - 0.557 ns (7.2% in hand)
   * - clk_line insertion, func slow
     - 2.950 ns (run 37)
     - 2.957 ns
   * - setup / hold slack
     - +0.369 / +0.037 ns
     - +0.157 / +0.063 ns (sign-off run 5)
   * - hold-fix cells
     - 1.74% of the cell area
     - 1.82%

The setup slack fell with the later SRAM clocks and the changed routes. Its worst path now runs
from u_capture.window_select[6] to u_capture.win_x[79], inside the capture unit.

Frozen outline and the GDS
--------------------------

flow/floorplan.py now holds the die, core, spine corner and pin anchors of run 33 as constants,
prints the utilisation the netlist gives in the frozen core (62.0% for the TAPS 8 netlist) and
stops above 70%. ``make outline-check`` found run 40's die area and all 314 pin shapes where run 33
put them.

The signed GDS and a rebuild had differed only in the dates of the BGNLIB record and of 436 BGNSTR
records. The stream is now written without dates, and two merges of the same DEF, as well as the
clean clone's rebuild of run 40, are byte-identical.

Not checked
-----------

The skew margin is 7%, not 10%; no limit asks for more, but a later netlist change may take it.
clk_line insertion keeps 0.043 ns of its 3.0 ns at sign-off's extraction. Metal density was not
checked.
