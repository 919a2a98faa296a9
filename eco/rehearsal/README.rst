Metal-only rehearsal on release 2.1
===================================

The rehearsal adds STATUS bit 3 (HOLD_WAITED) and reads ID as 0x484E0003 (interface, Hold-wait flag).
It belongs to no release. It is kept to show that release 2.1's spare cells can carry a late fix in the metal and via layers alone, and to keep the scripts that make such a fix working.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - rtl.patch
     - the register file's flag and new ID, STATUS bit 3, and the swap engine's ``row_waiting``, on top of release 1.1's patched copy
   * - bench.patch
     - the part hold_waited of run swap_hold with its generated case, the scoreboard's view of the flag over each read's window in every run, and the model's ID and STATUS bit 3; the bench keeps its twelve runs, the most that sign-off allows
   * - faults/hold_waited_not_sticky.patch
     - a deliberate test bug for ``make r21-fault``, never applied to the design: the flag follows its condition instead of holding
   * - change.tcl
     - the change's gates, written against the nets of release 2.1's routed database

``make r21`` copies release 1.1's patched copy into build/r21/src, applies both patches there and writes the cases again, and ``make r21-synth`` synthesizes it for the equivalence checks.

The layout change starts from release 2.1's routed database:

#. change.tcl gives 12 gates and the flag register in the edit commands of release 1.1's ECO. Release 1.1's edit finder, which compares random simulations, found no difference at the STATUS read, because its address decode is true for one address in 65,536, so the gates were written by hand. Each net of the database that they name was found by evaluating its cone over the registers that feed it.
#. flow/eco_spares.py (``make r21-edits``) puts each gate on the nearest free spare of its function and the register on the nearest spare flop, and buffers every new net that runs further than 400 um with spare buffers in a line towards its loads.
#. flow/eco_metal.tcl (``make r21-route``) takes the don't-touch mark off the spares it uses, moves their pins, routes every net that gained or lost a pin, and fails if any cell was added, removed, resized or moved.
#. ``make r21-gds`` writes the GDS.

The spare flop keeps its clock, its reset and its place in the scan chain, so the new register needs no tree or chain edit.
``make r21-signoff`` runs the whole sign-off of signoff/hearnet_r21.toml, whose [frozen] table keeps release 2.1's base layers, ports, pins, pin order and outline, and then ``make r21-fault``.
