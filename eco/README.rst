Release 1.1 ECO
===============

Release 1.1 adds CTRL bit 1 (SWAP_HOLD) and reads ID as 0x484E0002 (interface, Swap hold).
Release 1.0 stays as it is in rtl/, tb/ and the flow, and this folder holds the change as patches on top of it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - rtl.patch
     - the register file's SWAP_HOLD bit and new ID, and SWAP_HOLD in the swap engine's start condition
   * - bench.patch
     - run swap_hold of the testbench with its parts mark again and wrap, the scoreboard's view of SWAP_HOLD with the write cycle of every ring write, the model's ID and CTRL bit 1, the generator's cases swap_hold, hold_again and hold_wrap, and the twelfth run in design.json
   * - faults/swap_hold_late.patch
     - a deliberate test bug for ``make eco-fault-late``, never applied to the design: SWAP_HOLD one line cycle late on set and clear
   * - design_json.py
     - writes the patched copy's design description with its paths from the project's root

``make eco`` copies the design into build/eco/src, applies both patches there and writes the cases again with the patched generator.
It never edits rtl/ or tb/.

The layout change is an ECO on release 1.0's routed database, not a new run of the flow:

#. ``make eco-synth`` synthesizes the patched copy.
#. flow/eco_cones.py compares the new netlist with the netlist of the routed database by simulating both from the same random values at the ports and register outputs. It reports the register pins whose inputs changed and looks for the fewest nets of the database whose loads can take a new signal that gives all of them their new function. For SWAP_HOLD that is one net of the swap engine's start condition, gated by the new register. What no such net mends takes a copy of its new fan-in cone, down to nets of the database with the same function.
#. flow/eco.tcl (``make eco-route``) fixes every cell of the start, applies the edits, removes the gates left without load, places and sizes the new cells, routes the touched nets, repairs timing and hold on extracted wires, fills, and writes build/eco/flow.
#. ``make eco-gds`` writes the GDS.

The new register is a scan flop, placed in the chain next to the nearest clk_line scan flop, and its clock and reset come from the nearest leaf nets of the existing trees.
The equivalence checks of the finished database prove what the simulation only suggests.

``make eco-bench`` runs the sign-off command's function checks on the patched copy, ``make eco-checks`` the project's checks on the ECO database, and ``make eco-signoff`` both with the whole sign-off of signoff/hearnet_eco.toml.
``make eco-fault-late`` copies the patched copy into build/eco/fault_late, applies faults/swap_hold_late.patch there and passes only if run swap_hold of the copy's bench fails.
