Release 2.1: spare cells, and a metal-only change rehearsed on them
===================================================================

Release 2.1 is Hear-Net B, release 2.0, with spare cells in its base (doc/plan.rst, Spare cells).
It is built by B's scripts and stages into build/b21 with ``B_SPARES=1``, and spares are placed inside the placement stage after the first global placement (flow/spares.tcl).
Everything else is release 2.0's: the netlist of release 1.1's patched RTL (64,930 cells), the floorplan, the clock recipe, the route stage and the hold ECO.
All runs below used 8 layout threads, with main's scripts of the day.

Layout runs
-----------

Seven layout runs followed release 2.0's run 57.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - What it showed
   * - 58
     - clusters placed for 90% of the 150 um reach: 135 clusters, 1,083 spares
     - the tree builder gave each lone spare flop a branch of its own, 950 clock buffers and 431,720 um of clock wire against release 2.0's 727 and 346,319 um, and its latency grew from 2,312 to 2,720 ps to 2,276 to 2,804 ps; the latest register at the balance step was 0.094 ns later (2.901 against 2.807 ns); the routed database needed hold cells of 2.8%, and one register stood 150.8 um from its nearest spare flop
   * - 59
     - clusters placed for 80% of the reach (169 clusters, 1,355 spares); spare flops taken off the root while the builder ran, then hung on the nearest ungated leaf within 0.1 ns of the mean
     - the nearest such leaf stood up to 1,966 um from a spare flop, since most registers sit behind clock gates, and the latest register came to 3.52 ns; stopped in the clock stage
   * - 60
     - as 59, with the spare flops on the root through the builder again
     - the clock stage matched release 2.0's (784 clock buffers, 405,920 um of clock wire, latest register 2.810 ns at the balance step, 2.938 ns at the stage's end); after detailed routing 230 ends stood under the route stage's hold margin of 0.05 ns, most of them still positive, and the routed repair, which may not use delay cells, padded them with 1,231 sg13g2_buf_4, for 2.5% of hold cells; stopped before the hold ECO
   * - 61
     - two spare flops for the ring side (design review F1), and no hold margin at the route stage, leaving the margin to the hold ECO at sign-off's extraction
     - hold cells 1.627% and clk_line insertion 2.830 ns, under B's target, but the statistics column's SRAMs came 0.19 ns under the balance floor (stat2 and stat3 at 2.08 ns at the clock stage), and the ring tree stopped just inside its 0.3 ns match; signed off (below), and missed two of the specification's bars
   * - 62
     - a sg13g2_buf_2 in front of each SRAM clock pin more than 0.15 ns under the floor, and smaller delay cells that bring the ring tree within 0.15 ns of the line tree
     - the ring tree came within 0.075 ns, but the buffer made stat2 and stat3 0.96 ns later, to 3.04 ns, over the insertion bar; stopped in the route stage
   * - 63
     - a sg13g2_buf_16 in place of the sg13g2_buf_2
     - four SRAMs were buffered and the SRAMs' mean rose by 0.17 ns, and hold cells at the SRAM inputs grew from 1.30% to 1.90% of the standard-cell area; stopped in the route stage
   * - 64, release 2.1
     - in place of a buffer at the SRAM pin, clock buffers in front of the SRAM's leaf, one at a time, until the pin is within 0.05 ns of the floor
     - twelve buffers over eight SRAMs, and the ring tree within 0.15 ns; at our own extraction 2.794 ns of insertion, 0.550 ns of skew with the SRAMs and 0.078 ns of ring match; hold cells 1.66% before the hold ECO, which added 107 delay cells; signed off (below)

Sign-off of layout run 61
-------------------------

``make b21-signoff`` on layout run 61 ran the whole sign-off of signoff/hearnet_b21.toml (3,232 s with 4 jobs) and then the project's checks.
Every check of the sign-off command passed but one: runs/signoff.csv had no row for the new configuration, which only a run with ``--record`` writes.

.. code-block:: text

   figures: ... wire_length_um=5.8869e+06 power_mw=211.04 period_ns=6.51 setup_slack_ns=0.067224 hold_slack_ns=0.014261 timed_endpoints=44757 ...
   SIGNOFF FAIL hearnet_b21 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project's checks passed the floorplan, outline, scan (8 chains of 1,244 or 1,245 flops), four-state reset, equivalence and electrical margin, and ``make spares-check`` found every spare tied, open and within reach (worst register 139.2 um from a spare flop).
The clock report failed two of the specification's bars at sign-off's extraction:

.. code-block:: text

   ok   clk_line insertion, func slow: 2.830 ns, limit 3.000 ns
   MISS clk_line skew with SRAMs, func slow: 0.718 ns, limit 0.600 ns
   MISS clk_ring mean insertion against clk_line, func slow: 0.342 ns, limit 0.300 ns
   MISS ring tree mean insertion against line tree, shift slow: 0.348 ns, limit 0.300 ns

The earliest clock pins are stat2's and stat3's SRAMs (2.112 and 2.114 ns) and the latest registers are u_shadow.taps_2, behind its clock gate's buffer tree (2.830 ns).
Hold cells came to 1.627% (hold table), within the specification's 2% and over B's target of 1.5%.
Runs 62 to 64 answer the two misses.

Release 2.0 unchanged
---------------------

The B stages now read the spare, clock and route settings of release 2.1 only where ``B_SPARES=1`` sets them.
In the main build, release 2.0's placement and clock stages ran again after these changes (their scripts' checksums changed), wrote byte for byte the same databases, and so left the later stages alone: B's ECO DEF and GDS kept their hashes 9e56a360 and d26b1092, those of release 2.0's release run.
Release 1.0's placement ran again after the change to the placement script, with the same result, and its DEF (b96170b4) and release 1.1's ECO DEF and GDS (69c507df, 60219eb4) kept theirs.

Sign-off of layout run 64
-------------------------

``make b21-signoff SIGNOFF_FLAGS=--record`` on layout run 64 ran the whole sign-off (3,317 s with 4 jobs), then the project's checks and the views' summary.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 874 s
           fail hold/func/fast_1p32V_m40C: -0.014161 ns (at least 0), u_stats.s9_hist_shadow[18]$_DFF_P_/Q to u_stats.row_write[239]$_SDFF_PP0_/D; 2 of 21081 endpoints miss, by 0.01778 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.014169 ns (at least 0), ...
   figures: ... cell_area_um2=1.4296e+06 wire_length_um=5.9058e+06 power_mw=212.19 period_ns=6.51 setup_slack_ns=0.10808 hold_slack_ns=-0.014169 ...
   SIGNOFF FAIL hearnet_b21 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: DRC, LVS, antennas, the grid and IR drop, equivalence and the RTL check, crossings, electrical limits, the bench, gate-level simulation, coverage and mutants.
The equivalence checks prove the netlist with its 1,357 unused spares equal to the RTL (design review F9).
The two ends missing hold are ones that B's hold ECO left above its 0.05 ns margin at its own extraction, which takes a tenth of sign-off's via resistance; they need a hold fix on the routed database timed with sign-off's parasitics.
The row that the run wrote into runs/signoff.csv was not committed, since the run failed.

The project's checks on run 64, at sign-off's extraction:

.. code-block:: text

   ok   clk_line insertion, func slow: 2.843 ns, limit 3.000 ns
   ok   clk_line skew with SRAMs, func slow: 0.507 ns, limit 0.600 ns
   ok   clk_ring mean insertion against clk_line, func slow: 0.129 ns, limit 0.300 ns
   ok   ring tree mean insertion against line tree, shift slow: 0.122 ns, limit 0.300 ns
   ok   target hearnet_b21 clk_line insertion, func slow: 2.843 ns, target 2.85 ns
   LISTED MISS target hearnet_b21 clk_line skew with SRAMs, func slow: 0.507 ns, target 0.50 ns, ...
   LISTED MISS target hearnet_b21 hold-only cells of the standard-cell area: 1.783 %, target 1.50 %, ...
   PASS outline, scan-check (8 chains of 1,244 or 1,245 flops), xcheck, equiv, electrical-margin, views-check (15 of 15)

The listed misses stand in signoff/pending with their causes; the floorplan check passed on the placement, and ``make spares-check`` on the routed database (worst register 139.2 um from a spare flop).
The LEF abstract of run 64 differs from release 2.0's only in the pins' antenna figures.

.. image:: img/b21_route_run64.png
   :width: 480

.. image:: img/b21_spares_run64.png
   :width: 480

Hold touch-up (layout run 65)
-----------------------------

Run 65 is run 64 with a stage that the B flow runs after its hold ECO where ``B_TOUCHUP`` is set (b.mk, release 2.1 only).
The stage runs the sign-off command's parasitics check alone on the ECO's database (``--only parasitics``, 209 s), checks that the run judged that very DEF (flow/signoff_extraction.py), and runs the ECO's script once more from that database with the run's slow and fast extraction in place of the layout tool's own.
Every end under 0.02 ns of hold there gets the smallest delay cell, sg13g2_dlygate4sd1_1, in place of decap and fill cells beside its pin:

.. code-block:: text

   sign-off extraction: build/b21/signoff_extraction judged build/b21/eco_flow/7_route.def (4085efe327361d0c)
   eco: 8 ends under 0.02 ns of hold
   eco: 18 sg13g2_decap_8 removed
   eco: 2 sg13g2_decap_4 removed
   eco: 8 delay cells added on 16 nets
   eco: 0 ends miss hold after the ECO
   eco: u_stats.row_write[239]$_SDFF_PP0_/D setup 0.260 ns in func_slow_routed

The eight ends are the two that missed in run 64's sign-off, their neighbours u_stats.row_write[240], [241] and [176], and four scan inputs in u_shadow.
The ECO's script now also fails when a padded end has negative setup at the slow corner after the route.
It was seen to fail once: with the ECO's own cell, sg13g2_dlygate4sd3_1, in the touch-up (``make`` of the touch-up's database into a scratch folder with ``B_TOUCHUP_CELL=sg13g2_dlygate4sd3_1`` and 4 threads), three ends of u_stats.row_write came out 0.13 ns short of setup, and the stage stopped:

.. code-block:: text

   eco: 0 ends miss hold after the ECO
   Error: eco_b.tcl, 285 eco: setup missed at u_stats.row_write[239]$_SDFF_PP0_/D, u_stats.row_write[240]$_SDFF_PP0_/D, u_stats.row_write[241]$_SDFF_PP0_/D

The sign-off command's slack check alone on run 65 (``--only slack``, its own folder) then passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 222 s
   figures: period_ns=6.51 setup_slack_ns=0.10809 hold_slack_ns=0.022847

Sign-off of layout run 65 (release 2.1)
---------------------------------------

``make b21-signoff SIGNOFF_FLAGS=--record`` on layout run 65 in the main build, at commit 924b498 with the scripts of that commit, ran the whole sign-off (3,979 s with 4 jobs, while the layout and checks of other work used other cores), then the project's checks and the views' summary:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 863 s
   PASS  drc          3 of 3 items passed, 3628 s
   PASS  mutants      2 of 2 items passed, 3979 s
   figures: ... cell_area_um2=1.4298e+06 wire_length_um=5.9059e+06 power_mw=212.19 period_ns=6.51 setup_slack_ns=0.10809 hold_slack_ns=0.022847 timed_endpoints=44756 ...
   SIGNOFF PASS hearnet_b21: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote release 2.1's first row of runs/signoff.csv (record is not applicable to a configuration without one), committed with this record.
Hold at the fast corner is +0.0229 ns in func and shift, at the typical corner +0.0801 ns, and setup at the slow corner +0.1081 ns; mutants 96.7% (control 95.0%), DRC 0, IR drop 13.228 mV, power 212.188 mW of which 39.650 mW in the clock and 60.421 mW in the SRAMs.

The project's clock report first failed in that make run: skew with the SRAMs came to 0.508 ns against the listed row's 0.507 ns (run 64), a listed miss whose figure no longer matched, as the check requires.
The row in signoff/pending was brought to run 65's 0.508 ns, and the hold-cell row to 1.791%, and ``make b21-checks`` then passed every check (3 minutes):

.. code-block:: text

   ok   clk_line insertion, func slow: 2.844 ns, limit 3.000 ns
   ok   clk_line skew with SRAMs, func slow: 0.508 ns, limit 0.600 ns
   ok   clk_ring mean insertion against clk_line, func slow: 0.129 ns, limit 0.300 ns
   ok   ring tree mean insertion against line tree, shift slow: 0.122 ns, limit 0.300 ns
   ok   target hearnet_b21 clk_line insertion, func slow: 2.844 ns, target 2.85 ns
   LISTED MISS target hearnet_b21 clk_line skew with SRAMs, func slow: 0.508 ns, target 0.50 ns, best 0.507 ns in layout run 64, ...
   LISTED MISS target hearnet_b21 hold-only cells of the standard-cell area: 1.791 %, target 1.50 %, best 1.627 % in layout run 61, ...
   PASS outline, scan-check (8 chains of 1,244 or 1,245 flops), xcheck, equiv, clock-report, hold-table, electrical-margin, views-check (15 of 15)

The floorplan check passed on the placement (80,958 cells, utilisation 0.607), and ``make spares-check`` on run 65's routed database (1,355 spares in 169 clusters and 2 ring spare flops, every one tied, open and within reach, the worst register 139.2 um from a spare flop).
``make density`` on run 65's GDS (87 s) found no window above a maximum; its figures are in doc/integration.rst, Release 2.1.

The hold ECO of run 64 ran again in the main build when its script changed, and wrote the same DEF (4085efe3), so the extraction was not repeated.
The design area grew from 2,221,878 to 2,221,994 um2.

.. image:: img/b21_route_run65.png
   :width: 480


Metal-only rehearsal
--------------------

The rehearsal adds STATUS bit 3 (HOLD_WAITED) and ID 0x484E0003 on release 2.1's routed database (eco/rehearsal/README.rst).
Release 1.1's edit finder, given the resynthesized rehearsal, reported one pin that differs and would have copied 109 cells: its random simulation never selects the STATUS address, so the flag's read path went unseen.
The change was therefore written by hand as 12 gates and a register against the database's nets, each net found by evaluating its cone over the registers that feed it (for example ``_014773_``, true at address 0x0014 alone of 65,536).
``flow/eco_spares.py`` put each on the nearest free spare of its function and buffered the one long net, from the swap engine in the northeast to the register file in the southwest, with five spare buffers:

.. code-block:: text

   eco spares: 13 cells on spares, farthest 117.0 um from its place, mean 55.7 um, and 5 spare buffers as repeaters
   eco: 18 spares used, 44 nets routed again, 0 empty nets dropped

.. list-table::
   :header-rows: 1

   * - Logic
     - Spares (cluster)
     - From its place (um)
   * - row waiting, beside the swap engine: two inverters, a nor2, an inverter and an a22oi
     - inv 109, inv 166, nor2 109, inv 132, a22oi 132
     - 41.6, 117.0, 67.0, 77.2, 38.1
   * - the flag's next state and the flag
     - a21oi 22, nor2b 8, scan flop 164
     - 62.6, 62.6, 30.3
   * - STATUS bit 3: nand2, inverter, nand2
     - nand2 8, inv 16, nand2 16
     - 36.9, 50.0, 60.0
   * - ID bit 0: nor2 and inverter
     - nor2 6, inv 6
     - 61.6, 19.7
   * - repeaters on the row-waiting net
     - buf_2 of clusters 130, 74, 60, 50, 150
     - 140.8, 140.5, 83.3, 58.8, 46.7 from points evenly spaced on the way

The spare flop kept its clock leaf, line reset and chain place.
On layout run 64's database the stage's own timing, on the nominal extraction, kept at least 0.90 ns of setup and 0.45 ns of hold into the flag's D input over the paths it reports, with the whole design at +0.21 ns of setup and +0.05 ns of hold.
Made again on layout run 65's database (``make r21-gds``, 32 s), the mapping was the same (13 cells on spares, farthest 117.0 um, mean 55.7 um, 5 repeaters, 18 spares, 44 nets routed again), every net that change.tcl names was still found, and the stage's own timing kept at least 0.83 ns of setup and 0.45 ns of hold into the flag's D input, with the whole design at +0.21 ns and +0.05 ns.
The route found no antenna violation, so no jump or diode, and the detailed router ended with no violation.

.. image:: img/r21_rehearsal.png
   :width: 480

The rehearsal's bench keeps the sign-off command's limit of twelve runs: the flag's own case is the last part of run swap_hold.
On the rehearsal's patched copy all twelve runs pass, and the model's tests (135) pass.
With the planted fault (eco/rehearsal/faults/hold_waited_not_sticky.patch) run swap_hold fails in that part and the other eleven pass (``make r21-fault``):

.. code-block:: text

   FAIL  test=swap_hold   ... ERROR ... hold_waited: after the losses of block 6 dropped the waiting rows: HOLD_WAITED 0, expected 1

Sign-off of the rehearsal on layout run 65
------------------------------------------

``make r21-signoff SIGNOFF_FLAGS=--record`` in the main build, started at commit 9151236 with the rehearsal built on layout run 65's database, ran the whole sign-off of signoff/hearnet_r21.toml (4,437 s to its last check, DRC, with 4 jobs, while CI ran in a clean clone beside it) and then the planted fault:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 407 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... synth_cells=64733 ... wire_length_um=5.911e+06 power_mw=212.2 period_ns=6.51 setup_slack_ns=0.10792 hold_slack_ns=0.022793 timed_endpoints=44758 ...
   SIGNOFF PASS hearnet_r21: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS r21-fault: run swap_hold fails in its part hold_waited with a flag that does not hold

- Frozen: base layers, ports, pins, pin order and outline show 0 changes against run 65's routed DEF; the goals give 0 cells added, removed, resized and moved, and 63 nets rerouted (at most 100). The rehearsal's own stage counted 44 nets that it routed again; sign-off's count of 63 also takes in 19 nets whose wires alone changed beside them (traced below).
- Equivalence: the final netlist is proved equal to the resynthesized changed RTL (9,793 registers, 99 outputs, 3,900 SRAM inputs), and the RTL check found 0 differences in 64 random runs of 20,000 cycles beside its proof (1,206 of 33,373 compare points rest on the random runs, as for release 2.1).
- The bench with the change: all twelve runs pass on the RTL and at gate level from three random starts and from all ones; coverage and mutants as release 2.1 (96.7%, control 95.0%).
- DRC 0, LVS clean (200,525 instances, 88,212 nets), no antenna violation (design review F8), IR drop and power 212.197 mW, 0.009 mW over release 2.1.

The run wrote the rehearsal's first row of runs/signoff.csv, committed with this record.

The flag's paths at sign-off's extraction were first read in a session of the layout tool whose script was not kept (setup 0.39 ns and hold 0.42 ns into the flag's D input).
The script is now kept as ``make r21-flag-timing`` (tests/flag_timing.tcl): it loads the rehearsal's routed database with a sign-off run's SPEF of the slow and fast corners, finds the flag as the one load of net hold_wait_next, and reports the worst setup at the slow corner and the worst hold at the fast corner through its D and Q pins in both modes, failing under 0 ns.
On the main build at commit b51b58b, with the rehearsal rebuilt from committed files (its DEF 0467787eb811530f) and sign-off's parasitics check alone run on it (``signoff run signoff/hearnet_r21.toml --only parasitics``, 313 s), it gave the figures that the earlier session had read:

.. code-block:: text

   flag timing: the flag is spare_164_sdfrbpq_1_0
   flag timing: into    setup func_slow     0.387 ns through spare_164_sdfrbpq_1_0/D
   flag timing: into    hold  func_fast     0.417 ns through spare_164_sdfrbpq_1_0/D
   flag timing: into    setup shift_slow   33.877 ns through spare_164_sdfrbpq_1_0/D
   flag timing: into    hold  shift_fast    0.417 ns through spare_164_sdfrbpq_1_0/D
   flag timing: out_of  setup func_slow     4.279 ns through spare_164_sdfrbpq_1_0/Q
   flag timing: out_of  hold  func_fast     0.227 ns through spare_164_sdfrbpq_1_0/Q
   flag timing: out_of  setup shift_slow   37.769 ns through spare_164_sdfrbpq_1_0/Q
   flag timing: out_of  hold  shift_fast    0.227 ns through spare_164_sdfrbpq_1_0/Q

With 1 ns of slack asked for (``make r21-flag-timing-bad``) it fails, naming the five paths under it.
Setup into the flag is 0.39 ns at sign-off's extraction against 0.83 ns at the stage's own: the row-waiting net runs about 2.5 mm through five spare buffers, and sign-off's heavier vias cost it 0.44 ns.
From the flag's clock pin, the paths keep at least 4.28 ns of setup (into u_regs.ack_rdata[3], the read of STATUS) and 0.23 ns of hold (at the fast corner, into u_stats.s4_corr[53]'s scan input, the next flop of its chain).

.. image:: img/r21_rehearsal.png
   :width: 480

The rehearsal on layout run 65: the 18 spares that it took and its new nets, over the SRAMs (``make r21-pictures``).

Nets that the rehearsal touched
-------------------------------

``make r21-net-changes`` (flow/net_changes.py) compares the nets of the rehearsal's routed DEF with those of layout run 65, on the same main build at commit b51b58b:

.. code-block:: text

   net changes: new 17, gone 0, pins 27, wires 19, same 86970; 63 nets not the same

The 17 new nets are the change's own (hold_wait_*, five of them the repeaters' segments).
The 27 nets with other pins are the ten base nets that the change taps or cuts (u_swap.slot_valid[0] and [1], u_swap.sending, u_regs.swap_hold, the decodes _014773_, _024891_ and _025747_, the read bits _033946_ and _047859_, whose old loads moved to the change, and the spare flop's own output scan_78040_Q, which gains two loads) and 17 tie nets that lost the spare inputs now in use.
These 44 are the nets that the stage routed again.
The other 19 kept their pins and were moved by the router to make room, among them one clock net, clknet_leaf_106__000926_, and the scan net scan_77095_Q; with them the count is sign-off's 63.
After the change the tapped nets have at most eight loads (u_swap.slot_valid[0] and [1]).

Every cell input on a net with one driver
-----------------------------------------

``make driven-check`` (tests/check_driven.py, design review F7) reads a routed DEF with the cells' pin directions and fails on a cell input on no net, a net with loads and no driver, or a net with two drivers.
On the main build at commit b51b58b:

.. code-block:: text

   SUMMARY release 2.1: 200525 cells, 209890 cell inputs, 87016 nets, 209997 loads checked
   RESULT PASS release 2.1: every cell input is on a net with exactly one driver
   SUMMARY rehearsal: 200525 cells, 209890 cell inputs, 87033 nets, 209997 loads checked
   RESULT PASS rehearsal: every cell input is on a net with exactly one driver

It also passed on release 1.0's routed DEF (201,241 cell inputs) in the release run's build.
``make driven-check-bad`` sees it fail on tests/cases/driven_bad/bad.def, written by hand with one of each fault:

.. code-block:: text

   FOUND floating input: u_nand/B (sg13g2_nand2_1)
   FOUND undriven net: n2: 2 loads, first u_buf/A
   FOUND net with several drivers: out_y: u_nand/Y, u_tie/L_LO
   RESULT FAIL driven_bad: 3 findings

Release run of release 2.1
--------------------------

``make release`` ran in one piece in a fresh clone of commit f5871ab, with build/ linked to an empty folder on a newly booted machine and 8 layout threads.
It ended after 12,615 s (210 minutes) by the run's own timer with exit code 2, make's own over the signoff target's 1, which named the parts that failed:

.. code-block:: text

   MISS clk_line insertion, func slow: 3.047 ns, limit 3.000 ns
   FAIL clock-report: exit 1 after 39 s, see build/clk/clock_report.txt
   MISS clk_line insertion, func slow: 3.047 ns, limit 3.000 ns
   FAIL clock-report: exit 1 after 45 s, see build/eco/clk/clock_report.txt
   FAIL eco-signoff: checks
   SIGNOFF FAIL hearnet_r21 (not signed off): 0 passed; failed: design, bench, ... record; not applicable: lock, rebuilt, levels, faults
   FAIL r21-signoff: sign-off
   make[2]: *** [ci.mk:82: power-table] Error 2
   FAIL signoff: checks eco-signoff r21-signoff tables

- The clock reports of releases 1.0 and 1.1 fail on the specification's 3.0 ns, as in release 2.0's second release run (runs/release_2_0_close.rst); their layouts are frozen.
- The rehearsal's sign-off failed every check at once, on ``design: there is no file build/r21/design.json``: ``make r21-signoff`` asked only for the rehearsal's GDS, and in the main build the patched copy and its synthesis had been made earlier by other targets. From commit 528ff25 it asks for both.
- The power table failed because the rehearsal's sign-off run had no power report.

Every other check passed. Verdicts under the release bars:

.. code-block:: text

   SIGNOFF PASS hearnet: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hearnet_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hearnet_b21: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in this run, which earlier release runs had passed: the clone stood where no locked copy of the limits lies beside it (``there is no ../shared/lock, so nothing was compared``).
It was run on its own on each configuration in the working checkout, whose signoff/ folder is that of commit f5871ab (``signoff run signoff/NAME.toml --only lock``): it passed on hearnet, hearnet_eco, hearnet_b, hearnet_b21 and hearnet_r21.

Release 2.1's sign-off gave the figures of the main build's run: setup +0.10809 ns, hold +0.022847 ns, power 212.19 mW, wire length 5.9059e+06 um, die aspect 1.3029, 64,930 synthesized cells.
B's checks printed its listed misses and its met target:

.. code-block:: text

   ok   target hearnet_b21 clk_line insertion, func slow: 2.844 ns, target 2.85 ns
   LISTED MISS target hearnet_b21 clk_line skew with SRAMs, func slow: 0.508 ns, target 0.50 ns, best 0.507 ns in layout run 64, cause ...
   clock report: 14 of 14 bars met, 1 of 2 design targets met and 1 listed as missed
   LISTED MISS target hearnet_b21 hold-only cells of the standard-cell area: 1.791 %, target 1.50 %, best 1.627 % in layout run 61, cause ...
   hold table: hold-fix cells take 1.791% of the standard-cell area, budget 2.0%

Release 2.1's views were built inside the run with that sign-off run's parasitics at the slow, typical and fast corners, views-check passed 15 of 15, and the views' summary agreed with the clock report within 10 ps on all 22 figures.
``make density`` passed on releases 1.1 and 2.1 with nothing above a maximum (release 2.1: Metal1 39.72% globally, Metal2 to Metal5 12.98 to 19.78%, each below the 35% minimum that the chip's fill must make up).

Every layout came out byte for byte as recorded (sha256, first 16 digits):

.. code-block:: text

   b96170b47c4d8329  build/flow/7_route.def            release 1.0, layout run 40
   d85cf8d06d6feb13  build/flow/hearnet.gds
   69c507df8e677959  build/eco/flow/7_route.def        release 1.1
   60219eb41e81d346  build/eco/flow/hearnet.gds
   4085efe327361d0c  build/b21/eco_flow/7_route.def    layout run 64 with its hold ECO
   f504b62301c0e0a6  build/b21/touchup_flow/7_route.def  release 2.1, layout run 65
   d4532302ae5189cf  build/b21/touchup_flow/hearnet.gds
   0467787eb811530f  build/r21/flow/7_route.def        the rehearsal
   e89b5af8a11bc215  build/r21/flow/hearnet.gds

The rehearsal's DEF is also the one that the main build made at commit b51b58b.

The rehearsal's sign-off ran again in the same clone, brought to commit 528ff25 (``make r21-signoff SIGNOFF_FLAGS=--release R21_SIGNOFF_OUT=build/signoff/release_r21``, 3,809 s), followed by the spares' checks and the tables (``make -k spares-check driven-check r21-net-changes r21-flag-timing r21-flag-timing-bad``, then ``make -k density power-table`` with the release run's folders), each ending with exit code 0:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 488 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... synth_cells=64733 ... wire_length_um=5.911e+06 power_mw=212.2 ... setup_slack_ns=0.10792 hold_slack_ns=0.022793 ...
   SIGNOFF PASS hearnet_r21: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS r21-fault: run swap_hold fails in its part hold_waited with a flag that does not hold
   RESULT PASS release 2.1: every cell input is on a net with exactly one driver
   RESULT PASS rehearsal: every cell input is on a net with exactly one driver
   net changes: new 17, gone 0, pins 27, wires 19, same 86970; 63 nets not the same
   flag timing: into    setup func_slow     0.387 ns through spare_164_sdfrbpq_1_0/D
   flag timing: into    hold  func_fast     0.417 ns through spare_164_sdfrbpq_1_0/D
   PASS r21-flag-timing-bad: asked for 1 ns of slack, the flag's timing fails

The power table of all four sign-off runs is runs/power_release_2_1.rst (total 200.060, 200.208, 212.188 and 212.197 mW).
So every part of ``make release`` has now passed on release 2.1 and the rehearsal, but in two pieces, and the release run as one piece has not ended with exit code 0: releases 1.0 and 1.1 still fail the 3.0 ns insertion bar.

Not run
-------

- ``make release`` on commit 528ff25 or later in one piece: not run. It cannot end with exit code 0 while releases 1.0 and 1.1 read 3.047 ns of clk_line insertion against the 3.0 ns bar at sign-off's extraction.
- ``make signoff`` without the release bars from a clean checkout: not run as one piece since release 2.1 joined it.
