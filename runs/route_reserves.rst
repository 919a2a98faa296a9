Global-route reserves at the channel ends
=========================================

After run 15 the overflow (196 tracks) sat inside the west ends of the statistics channels, one to
four tracks over on each gcell edge from the spine's edge to about 120 um into the channel:

.. code-block:: text

   capacity:24 usage:26 = (583.2000, 1087.2000)      stat1_coef1, at the spine's west edge
   capacity:24 usage:26 = (619.2000, 1101.6000)
   Metal3          624699        162066           25.94%             2 /  0 / 71
   Metal5          878713        261198           29.73%             2 /  0 / 107

Each statistics channel carries 64 read-data nets and the 64 nets into its write-data registers out
of its west end, with the addresses, scan links and clocks, about 150 in all. A 7.2 um gcell of the
channel has 17 tracks on each of Metal3 and Metal5, of which the reserves of 0.25 and 0.15 and the
Metal5 straps of the SRAM grid left 24. The plan's budget of 140 nets an end holds, but only without
most of the reserve.

Run 16 tried to lower the reserve inside the channels alone with region adjustments. The router
takes a region adjustment as a cut on top of the layer's own, so the channels lost capacity and
the overflow rose to 3,862. Runs 17 to 19 lowered the reserves over the whole die instead, on the
placement of run 15. Metal5 carries no cell pins, and its straps are already obstructions, so it
keeps no reserve at all. Run 20 made the soft blockages at the channel mouths 30 um deep in place
of 15 so that the buses could spread out before the logic. That moved the placement, did not help
(49 tracks), and was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Reserves Metal2 / 3 / 4 / 5
     - Overflow
     - Worst gcell edge
     - WNS grt (ns)
   * - 15
     - 0.5 / 0.25 / 0.15 / 0.15
     - 196
     - 4
     - +0.26
   * - 16
     - as 15, and 0.10 / 0.05 on Metal3 / 5 in the channels
     - 3,862
     - 19
     - +0.38
   * - 17
     - 0.5 / 0.2 / 0.15 / 0.1
     - 103
     - 3
     - +0.38
   * - 18
     - 0.5 / 0.15 / 0.15 / 0.05
     - 30
     - 2
     - +0.28
   * - 19
     - 0.5 / 0.15 / 0.15 / 0
     - 9
     - 1
     - +0.28
   * - 20
     - as 18, mouths 30 um deep
     - 49
     - 3
     - +0.39

The flow keeps the reserves of run 19. The nine tracks left are single tracks at the west ends of
stat1_coef1 and hist0_coef4. In runs 25 to 33 the global route before the clock tree has 19
tracks of overflow, of which six at the west end of hist0_coef4.

Detailed routing
----------------

Once the clock trees and the hold cells are in, the global route of the routing stage reads 517
to 1,631 tracks of overflow (runs 22 to 33), mostly at the same channel ends. All of it lies
within the reserves, and the router goes on. Run 31, with three times the hold cells, reached 1,757
tracks and 155% of the free tracks in places, and the router stopped there. The detailed router
ended every run of that series with no violation, in about a minute on 8 threads, so the lower
reserves cost nothing there. Run 33's route:

.. code-block:: text

   Total          2807224        773975           27.57%             3 /  2 / 517
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5734903 um.

Not checked
-----------

No run has tried channels taller than 70 um, which would take the last tracks out of the global
route at 3.78 um of spine height for each row added to a channel.
