Sign-off run 9: release 2.1 with the ring node's entries narrowed
=================================================================

Sign-off run 9 judges release 2.1, layout run 65, as it stands, with the sign-off configuration's
two entries about the ring node narrowed to what the RTL and the netlist do (commit ff301c0):

* [[retimed]] names only the ring node's delay-line registers, stage_data, stage_frame and
  stage_fill, and the RTL names hop and opcode, under which the comparison reads two stage_data
  entries. It named the whole ring node (``u_ring_node.*``) before.
* u_ring_node.ring_up is listed as a synchroniser with u_regs.line_up, with the order of the
  two-stage copy against the three-stage toggle and what each copy gates as its reason. It was
  listed under the reset scheme before, with a reason that named a reset that does not exist.

No RTL, constraint, layout, netlist or view changed. The same change stands in the configurations of
releases 1.0, 1.1, 2.0 and the metal-only rehearsal.

The layout
----------

Layout run 65 was rebuilt in the main build on a new machine from an empty build folder
(``make b21-flow``, 8 layout threads), byte for byte as in release 2.1's release run:

.. code-block:: text

   f504b62301c0e0a6...  build/b21/touchup_flow/7_route.def
   d4532302ae5189cf...  build/b21/touchup_flow/hearnet.gds

The hold touch-up's extraction stage takes the configuration's content as an input, so
``make b21-signoff`` ran sign-off's extraction and the touch-up again after the change; both files
came out with the same hashes. The layout picture is that of run 65 (runs/img/b21_route_run65.png).

Why the entries were wrong
--------------------------

The RTL comparison was run alone (``--only rtl``) on run 65 with no [[retimed]] entry at all.
It failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 169 s
           fail registers: 99 of 9714 registers' next states differ from the RTL: u_ring_node.stage_frame[10], ...
           note: 79 registers of the RTL have no partner: u_ring_node.stage_fill[1], ...
           note: 79 registers of the final netlist have no partner: u_ring_node.stage_data[10][0], ...

Its list of points that are not proved names, in the ring node alone:

* only in the RTL: stage_data (48 bits), stage_fill (13), stage_frame[0] and [1], hop (8) and
  opcode (8);
* only in the final netlist: stage_data[7][*] to stage_data[14][*] (64 bits), stage_fill[2] to
  [14], stage_frame[13] and [14];
* paired by name but differing: stage_frame[2] to [12], each the RTL's stage two further on;
* not matched, because their next states read the unpaired registers: 88 bits, the handshake's
  req_toggle, pending, ack_seen and response_valid among them, and out_index, out_word,
  data_enable, req_addr, req_wdata, req_write, ring_out_data and ring_out_frame.

So the comparison numbers the arrays, declared [2:14], from 0, and reads stage_data's entries for
stages 8 and 7 under the names of the hop and opcode nets that they drive, while synthesis keeps
each register under its declared stage number. Synthesis's register report keeps all 281 of the
ring node's used register bits and removes 12 unused req_wdata bits; it joins none, so the old
reason's joins did not happen. The same run on release 1.0's layout run 40 gave the same lists.

The crossing entry's reason said that ring_up resets the line side's request synchronisers.
In hn_regs, ring_up is the data input of the two-stage synchroniser u_ring_up_sync, whose own
reset is the line reset; its copy only gates the taking of a request and realigns the request and
acknowledge toggles.

The comparison's unproved points before and after
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run of the RTL comparison alone, on run 65
     - Registers proved
     - Points left to random cycles
     - Of them in the ring node
   * - committed entries before the change (``u_ring_node.*``)
     - 8,589 of 9,797
     - 1,208 of 33,370
     - none
   * - narrowed entries
     - 8,589 of 9,797
     - 1,208 of 33,370
     - none
   * - no [[retimed]] entry
     - fails (above)
     - -
     - -

The two lists of unproved points are identical line for line. All 1,208 points are in the shadow
filter's multiplier bank, partial sums and norm, and in the statistics pipeline; the handshake
registers are not among them with the narrowed entry. They were not among them with the old entry
either: in these runs the comparison paired the listed registers and proved what they feed, where
its help says that this rests on random runs. The narrowed entry therefore changes what the
configuration claims, not the count.

On release 1.0 (layout run 40) the committed entries left 1,205 of 33,367 points and the narrowed
list 1,207; the two further points are u_stats.s10_sum_shadow[0] and u_stats.s1_parts_rx_i[23],
which the solver left undecided, outside the ring node. That difference was not traced.

Crossings
---------

The crossing check passes with the same 85 crossings. Before, the toggles' entry took three
(its three registers) and the ring_up reset entry one; now the toggles' entry takes two and the up
levels' entry two:

.. code-block:: text

   pass synchroniser/u_regs.ack_toggle: 2 crossings
   pass synchroniser/u_regs.line_up: 2 crossings
   pass reset/rst_line_n: 2 crossings
   pass reset/rst_ring_n: 2 crossings
   pass qualified/u_regs.ack_rdata: 40 crossings
   pass qualified/u_ring_node.req_addr: 37 crossings

Other configurations
--------------------

With the new entries, ``--only rtl,crossings`` passed on release 1.1's ECO (layout run 41, rebuilt
byte for byte: 1,208 of 33,370 points to random cycles, none in the ring node) and on the metal-only
rehearsal (1,207 of 33,373, none in the ring node), and ``--only crossings`` on release 1.0. Release
2.0's configuration carries the same change and was not run: its layout is built from its own
release commit. None of these is a whole run.

Release 1.0's run 40 (DEF b96170b47c4d8329..., GDS d85cf8d06d6feb13...), release 1.1's run 41
(DEF 69c507df8e677959..., GDS 60219eb41e81d346...) and the rehearsal (DEF 0467787eb811530f...,
GDS e89b5af8a11bc215...) were rebuilt in this build with the same hashes as in release 2.1's
release run.

The whole run
-------------

``make b21-signoff`` ran in the main build, with the configuration committed as ff301c0 and the
layout above, on a machine with nothing else of the project's running but the rebuild of release
1.1's ECO and of the rehearsal in its first half hour. It ran sign-off (``signoff run
signoff/hearnet_b21.toml -j 4``, without --record and without the release bars), then B's project
checks and the views' summary, and ended with exit code 0 after 73 minutes, about 3,680 s of them in
the sign-off command:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 106 s
   PASS  slack        42 of 42 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  lvs          11 of 11 items passed, 1218 s
   PASS  rtl          7 of 7 items passed, 1931 s
           note: not a full proof: 1208 of 33370 compare points rest on 20000 random cycles (u_shadow.partial_i[10], ...)
   PASS  gatesim      24 of 24 items passed, 2896 s
   PASS  mutants      2 of 2 items passed, 3177 s
   PASS  drc          3 of 3 items passed, 3674 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hearnet_b21: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the 30 checks passed; the record check compared the run's figures with
runs/signoff.csv and passed, which run 65's first sign-off, written with --record, could not do.
Its figures are those of run 65's first sign-off: setup slack +0.108 ns, hold slack +0.023 ns,
power 212.19 mW, IR drop 1.102% (13.228 mV), 44,756 timed ends. B's project checks passed with the
two listed misses printed (skew with the SRAMs 0.508 ns against 0.50 ns, hold-only cells 1.791%
against 1.5%), and the views' summary agreed 22 of 22 figures with this run's parasitics.

Not run here: the release bars, and whole runs of the other configurations.

Sign-off run 10: the other configurations
-----------------------------------------

After run 9, the sign-off command alone (``signoff run signoff/NAME.toml -j 4``, no release bars,
no --record, no project checks) ran once on each of the other configurations with a layout in this
build, one after the other, in the main build at commit a81644f, with a CI run in a clean clone
beside the first of them:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Points left to random cycles
   * - release 1.0 (layout run 40)
     - SIGNOFF PASS, 30 passed
     - 2,581 s
     - 1,207 of 33,367, none in the ring node
   * - release 1.1 (layout run 41, frozen included)
     - SIGNOFF PASS, 31 passed
     - 2,613 s
     - 1,208 of 33,370, none in the ring node
   * - metal-only rehearsal (frozen included)
     - SIGNOFF PASS, 31 passed
     - 3,606 s
     - 1,207 of 33,373, none in the ring node

The crossing and RTL checks passed in each, and the record check compared each run's figures with
runs/signoff.csv and passed. Release 2.0's configuration was not run, and none of these runs used
the release bars. ``make signoff`` and ``make release`` were not run in one piece.
