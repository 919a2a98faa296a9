Sign-off run 6: release 1.0 and release 1.1's ECO from a clean clone
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, in one piece, in a fresh clone of commit 2c8f11e
with build/ linked to an empty folder. It rebuilt release 1.0 (layout run 40's scripts) to the GDS,
ran the whole sign-off command, the project's checks and the views' summary on it, then made the
patched copy, synthesized it, ran the ECO stage on run 40's routed database (layout run 41), and
ran the whole sign-off command of signoff/hearnet_eco.toml, the project's checks and the views'
summary on the ECO database. It ended with exit code 0 after 5,632 s (94 min) by the run's own
timer. The commits after 2c8f11e add only the ECO's pictures target and records.

Release 1.0 came out byte for byte as run 40, and the ECO gave the same files as in the working
build:

.. code-block:: text

   b96170b47c4d83294834cdd3ad239723a98b5ba403b96c3244fd785c998fc806  build/flow/7_route.def
   d85cf8d06d6feb138f7e63589231ae871b30efde1fb7bdd12c97d88d170b68e2  build/flow/hearnet.gds
   69c507df8e677959c2de89f34cf5e06cdec0867af62441e97bcffa9d002a0c29  build/eco/flow/7_route.def
   60219eb41e81d3464ed68b939d103744667f1698d5767199af366e1a55e46b78  build/eco/flow/hearnet.gds

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hearnet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hearnet_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpt of the ECO's run (notes mostly left out):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  frozen       7 of 7 items passed, 267 s
           note: placement: frozen.except allows 44 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        17 of 17 items passed, 453 s
   PASS  rtl          7 of 7 items passed, 1151 s
           note: not a full proof: 1206 of 33370 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 2194 s
   PASS  drc          3 of 3 items passed, 2284 s
   PASS  mutants      2 of 2 items passed, 2422 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

runs/signoff.csv was written by this run for both configurations.

The ECO
-------

The patched copy synthesizes to 64,930 cells against release 1.0's 64,674, and none of the
combinational cells keeps its name, so the edits are found by simulation, not by names. Simulated
from the same random values at the ports and register outputs, 87 register pins of the routed
database differ from the new netlist: coef_valid, coef_addr, coef_data, coef_cmd, sending and
tap_next of the swap engine, and ack_rdata bits 0 and 1. One net of the start condition
(``_031636_``), gated by the new SWAP_HOLD flop through one nor2b cell, gives 84 of them their new
function. ack_rdata bits 0 and 1 and the swap engine's hold register, whose cone shares that net,
take copies of their new cones down to registers and ports (127 cells). The SWAP_HOLD flop is a
scan flop between u_regs.samples[5] and u_regs.rows[5] of chain 1, with its clock and reset from
the nearest leaves of the existing trees (5.3 um and 10.0 um from their nearest sinks).

.. list-table:: Frozen figures, against the goals set from the edits
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells added
     - 383
     - at most 650
   * - cells removed
     - 44
     - at most 100
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 774
     - at most 1000

Cells added count the 129 of the edits, 20 buffers of the repair on placement estimates, 16 hold
cells and the fillers laid again round them. The repair also sized 115 of the new cells. The sweep removed 44 gates: parts of the old cones of the three
rewired pins, and the eight synthesis buffers before scan_out that scan stitching had already left
without load. Every start cell was fixed and kept from repair, so no start cell moved or changed
size, and the clock tree kept its cells and places. ``make scan-check`` passed on all eight chains
of the ECO's database (1224/1224/1223/1223/1223/1223/1223/1223 flops), and ``make equiv`` proved
the ECO's routed netlist equal to the patched RTL in 96 s in the working build.

Release 1.0 against release 1.1
-------------------------------

Both columns are from this run: the sign-off command's reports, ``make clock-report``,
``make hold-table`` and ``make electrical-margin`` on each database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 40)
     - Release 1.1 (run 41)
   * - setup slack, worst scene (ns)
     - +0.157
     - +0.157
   * - hold slack, worst scene (ns)
     - +0.063
     - +0.063
   * - hold-fix cells, share of standard-cell area
     - 1.815%
     - 1.827%
   * - clk_line insertion, func slow (ns, limit 3.0)
     - 2.957
     - 2.957
   * - clk_line skew with the SRAMs, func slow (ns, limit 0.6)
     - 0.557
     - 0.557
   * - worst slew (ns, limit at the pin)
     - 0.4917 of 0.5952
     - 0.4917 of 0.5952
   * - slew and load in hand at the worst pin
     - 15.8% and 16.7%
     - 15.8% and 16.7%
   * - IR drop, VSS and VDD
     - 1.238% and 1.072%
     - 1.238% and 1.073%
   * - power (mW)
     - 200.06
     - 200.21
   * - placed cells
     - 82,707
     - 83,046

How it got there
----------------

The first ECO copied the whole new cones of all 87 pins (690 cells), which took coef_ready, a late
input, through about ten new levels to coef_data; after the routed repair, 50 endpoints still
missed setup by up to 1.07 ns. Searching for one net to gate instead kept run 40's tuned logic on
that path, and left 0.47 ns of setup on the layout tool's extraction. The second ECO also cut the
copied cones at nets of equal signature. Both equivalence checks of sign-off then failed on
ack_rdata[0]: one cut stood for a net that differs only where a wide address decode is true, which
the random values never reached. Copied cones now go down to registers and ports, and only the
patch point relies on signatures, with the equivalence checks as the proof.

Continuous integration
----------------------

``env HOME= bash .ci/run`` in a fresh clone of commit 57e5098 (the design files of 2c8f11e, with the
ECO's pictures target) ended with exit code 0 after 1,566 s by its own timer, against the 30-minute
aim, with the ECO's bench (lock, design, bench, coverage and mutants of signoff/hearnet_eco.toml,
and the patched model's 126 tests) and the ECO's layout to its GDS included. Its ECO DEF had the
checksum above (69c507df...).

Not run or left open
--------------------

* ``make release`` was not run on either configuration after the ECO was added.

* The hold and clock figures above are at the slow and fast corners only; no typical views exist.
* Metal density was not checked, and the SRAMs stay black boxes to DRC and LVS, as in release 1.0.
* The views of release 1.1 passed ``make views-check`` (12 of 12), but their SPEF comes from the
  layout tool's extraction, as in release 1.0.
