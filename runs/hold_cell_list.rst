Hold-cell list by stage
=======================

The hold table, and the ECO stage of release 1.1, read the list of hold cells beside the routed
database. Up to commit f7ead30 that was one file, build/flow/hold_cells.tsv, which the clock-tree
stage deleted and wrote again and the route stage then extended. Make knew nothing of it. When
the clock-tree stage ran again and gave the same database, the route stage's stamp did not change
and route was skipped, so the list was left with the clock-tree stage's cells only while the
routed database held the route stage's cells too.

Now each stage writes a list of its own beside its database (6_cts_hold_cells.tsv,
7_route_hold_cells.tsv, and the ECO's 7_route_hold_cells.tsv in build/eco/flow), starting from
the list of the database that it reads. The clock-tree stage writes its list again at its end,
after slew repair has resized some hold cells. Make treats each list as a second output of its
stage, the route stage's stamp holds the clock-tree list's checksum, and the ECO stage's stamp
the route list's. The project's checks that pick "the newest database" now take the latest stage
whose stamp still matches its inputs, rather than the newest file, so a rerun of the clock-tree
stage does not hide a route stage that make kept.

The failing sequence
--------------------

Both runs took release 1.0's complete build (layout run 40), added a comment line to
flow/cts.tcl so that the clock-tree stage ran again, and ran make. The clock-tree database came
out byte for byte the same (6_cts.odb 422aa41a...), so the route stage was skipped both times.

With the old rule (commit f7ead30), ``make route`` left a list of 1,457 cells beside a routed
database of 1,809, and the hold table on the routed DEF refused it:

.. code-block:: text

   Hold-fix cells of build/flow/hold_cells.tsv in build/flow/7_route.def
   hold table: hold_macro_24_88630 is in the layout but not in the list
   hold table: and 417 more
   hold table: the list and the layout disagree on 437 cells
   FAIL hold-table: exit 2 after 0 s

With the new rule, ``make eco-route`` reran the clock-tree stage only, and skipped route and the
ECO stage. The hold table then chose the routed database and its own list, and passed on both
release 1.0 and the ECO:

.. code-block:: text

   Hold-fix cells of build/flow/7_route_hold_cells.tsv in build/flow/7_route.def
   Hold-fix cells of the layout in um2, 1809 cells, standard-cell area 1358508 um2.
   PASS hold-table (1 s)
   Hold-fix cells of build/eco/flow/7_route_hold_cells.tsv in build/eco/flow/7_route.def
   Hold-fix cells of the layout in um2, 1824 cells, standard-cell area 1361734 um2.
   PASS hold-table (0 s)

A first try of the new rule, still with the old choice of the newest file, tabled the clock-tree
database against its own list and found 77 hold cells that the stage's slew and load repair had
resized after the list was written. The stage now writes its list once more at its end.

The clock-tree and route stages ran again under the new scripts and gave release 1.0's files byte
for byte (7_route.def b96170b4..., hearnet.gds d85cf8d0...), and the ECO stage gave release 1.1's
(7_route.def 69c507df..., hearnet.gds 60219eb4...).
