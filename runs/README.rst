Runs
====

One row per run that reached a stage or decided something. WNS and TNS are
setup at SS with the functional SDC, 5% derates and 28 ps uncertainty, with
ideal clocks before the clock tree. Areas are standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``tile-synthesis``
     - 0a4a529
     - fqu_tile
     - synthesis, three ABC scripts
     - +145 (best script)
     - 0
     - not run
     - n/a
     - n/a
     - 6198
   * - ``trial-placement``
     - bae4a02
     - fqu_tile
     - placement
     - +47.9
     - 0
     - not run
     - 0
     - not run
     - 6752
   * - ``trial-placement``
     - bae4a02
     - fqu_top
     - placement
     - -0.3
     - -0.3
     - not run
     - 0
     - not run
     - 6504
   * - ``top-placement``
     - 7dec9d1
     - fqu_top
     - placement, band at 40%, no routability mode
     - +16.4
     - 0
     - not run
     - 0
     - not run
     - 6518

   * - ``tile-first-signoff``
     - 2867ab1
     - fqu_tile
     - GDS, full sign-off run (FAIL)
     - -1.1
     - -1.5
     - +3.7 (FF)
     - 0
     - 0 router, 0 judged by the deck
     - 7398

   * - ``tile-first-signoff``, second run
     - e6a6942
     - fqu_tile
     - GDS, full sign-off run (FAIL: slack, port buffers, record)
     - -1.1
     - -1.5
     - +3.7 (FF)
     - 0
     - 0 router, 0 judged by the deck
     - 7398

   * - ``tile-eco``
     - f87bc7a
     - fqu_tile
     - ECO on the routed tile, full sign-off run (OPEN: port buffers)
     - +28.6
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 7398

   * - ``top-clock-tree``
     - 4047bfd
     - fqu_top
     - clock tree
     - -53.1
     - -1388.6
     - -2.9 (FF)
     - not run
     - not run
     - 7576

   * - ``tile-reroute``
     - f938e4f
     - fqu_tile
     - rerouted with port buffers, GDS, full sign-off run (PASS)
     - +14.6
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 7115

   * - ``top-route``, first routed top
     - e3ab8fb
     - fqu_top
     - GDS, full sign-off run (FAIL)
     - -86.6 (two clock nets unannotated)
     - n/a
     - -30.9 (FF)
     - 0
     - 0 router
     - 7795

   * - ``top-route``
     - 5dbd462
     - fqu_top
     - GDS, full sign-off run (FAIL)
     - -62.0 flow, -82.9 sign-off (output)
     - -1489.7
     - -10.2 (FF)
     - 0
     - 0 router
     - 7278

   * - ``top-reroute``
     - 39e80de
     - fqu_top
     - GDS, full sign-off run (FAIL: slew, setup, hold)
     - -52.3
     - -1263.6
     - -13.4 (FF)
     - 0
     - 0 router
     - 8173

   * - ``top-reroute``, ECO
     - fe3532d
     - fqu_top
     - ECO to GDS, sign-off timing group (OPEN: slew, hold)
     - +2.8 flow, met at sign-off
     - 0
     - -2.5 (FF), -7.8 (SS) at sign-off
     - 0
     - 0 router
     - 8204

   * - ``tile-closure``
     - 258ea42
     - fqu_tile
     - GDS, full sign-off run (PASS)
     - +19.6
     - 0
     - +1.1 (FF)
     - 0
     - 0 router
     - 7145

   * - ``top-closure``
     - a5abd22
     - fqu_top
     - global route and repair; stopped in detailed routing when the machine was shut down
     - -225.9 (global route)
     - not kept
     - -19.7 (FF, global route)
     - 0
     - not reached
     - not kept

   * - ``release-1.0-attempt``
     - 0d7deee
     - fqu_tile
     - GDS, recorded and release sign-off runs (PASS)
     - +19.6
     - 0
     - +1.1 (FF)
     - 0
     - 0 router
     - 7145

   * - ``release-1.0-attempt``, first top
     - 7aad90f
     - fqu_top
     - global route; stopped for the scan order change
     - -209.2 (global route, before repair)
     - not kept
     - -127.7 (FF, global route, before repair)
     - not reached
     - not reached
     - 8294 (clock tree)

   * - ``release-1.0-attempt``, second top
     - 0d7deee
     - fqu_top
     - global route; stopped after more than 35 extra rounds with overflow left
     - -1.5 (clock tree)
     - -4.1 (clock tree)
     - -11.0 (FF, clock tree)
     - not removed
     - not reached
     - 8463 (clock tree)

   * - ``top-density`` (trial, scratch folder)
     - 0d7deee, density 0.45
     - fqu_top
     - global route, no repair
     - -74.5 (global route)
     - not kept
     - -47.1 (FF, global route)
     - 0
     - not reached
     - 8133 (clock tree)

   * - ``release-1.0``, tile sign-off runs
     - 6ab0e77 (tile unchanged since 0d7deee)
     - fqu_tile
     - recorded run SIGNOFF PASS (27 passed), release run SIGNOFF PASS (28 passed)
     - +19.6
     - 0
     - +1.1 (FF)
     - 0
     - 0 router
     - 7145

   * - ``release-1.0``, first top
     - 6ab0e77
     - fqu_top
     - detailed route, 0 router DRC; database lost (script edited during the run)
     - -92.5 (after detailed routing, global-route estimate)
     - -1075.1
     - +2.0 (FF)
     - 0
     - 0 router
     - 8255

   * - ``release-1.0``, second top
     - 2ec4fd2
     - fqu_top
     - global route; stopped in the clock trim (EST-0104)
     - not kept
     - not kept
     - not kept
     - 0
     - not reached
     - not kept

   * - ``release-1.0``, third top
     - 307d9db
     - fqu_top
     - GDS after the ECO (4 clock trim buffers, 110 cells changed)
     - -20.2 (SS, after the ECO; -57.1 on the finish stage's extraction)
     - -42.4
     - +5.8 (FF), +8.0 (SS)
     - 0
     - 0 router
     - 8261

   * - ``top-trim`` (trial, scratch folder)
     - 6ab0e77 on the database of ``top-density``
     - fqu_top
     - global route, clock trim, no repair
     - -75.4 (global route)
     - not kept
     - -49.6 (FF, global route)
     - 0
     - not reached
     - not kept

   * - ``top-enable-copy`` (trial, scratch folder)
     - a8949e7 (uncommitted then), tile views of ``release-1.0``, 6 threads
     - fqu_top
     - global route after repair; stopped there
     - -39.8 (global route after repair; +13.8 placed, +4.5 clock tree)
     - not kept
     - not kept
     - 0
     - not reached
     - not kept

   * - ``top-enable-copy``, tile hold ECO (taken back)
     - a8949e7
     - fqu_tile
     - ECO with hold repair, every signal net routed again
     - -6.5 (was +19.6)
     - -40.9
     - +5.8 (FF)
     - n/a
     - 0 router
     - 7145

   * - ``top-enable-copy``, first ECO
     - 07b3da5
     - fqu_top
     - GDS after the ECO (1,986 cells changed, SLVT swap after extraction in the same session)
     - -19.0 before the swap, +14.8 after it
     - 0
     - +2.0 (FF), +16.4 (SS)
     - 0
     - 0 router; sign-off routing and LVS failed (patches lost)
     - 8360

   * - ``top-enable-copy``
     - e2e6026
     - fqu_top
     - GDS after the ECO and its flavour session (112 cells to SLVT)
     - +15.5 (sign-off), +14.8 (flow)
     - 0
     - +2.0 (FF, sign-off)
     - 0
     - 0 router, sign-off DRC pass
     - 8360

   * - ``release-1.0-clean``
     - 2e04fc7 (tile stages to the finish at 4c5feaa)
     - fqu_tile
     - GDS after the ECO (SLVT swap, 3 cells to slower flavours for hold)
     - +19.6
     - 0
     - +6.1 (FF)
     - 0
     - 0 router, sign-off DRC pass
     - 7145

   * - ``release-1.0-clean``
     - 2e04fc7
     - fqu_top
     - GDS after the ECO and its flavour session (205 cells to SLVT, 8 to slower flavours for hold)
     - +5.8 (flow)
     - 0
     - +6.3 (FF, flow)
     - 0
     - 0 router; sign-off routing 1 corner spacing on M3
     - 8563

   * - ``release-1.0-repair``
     - 7723428 (databases of ``release-1.0-clean``)
     - fqu_top
     - GDS after the ECO, its flavour session and the routing repair of one net
     - +5.8 (sign-off)
     - 0
     - +6.3 (FF, sign-off)
     - 0
     - 0 router; sign-off routing and DRC pass
     - 8563
   * - ``top-rebuild`` (build A)
     - 8b2d05e and the enable copy sort (no commit)
     - fqu_top
     - finish (extracted), before the ECO
     - -37.5 (route stage -62.4, record loop)
     - -78.3
     - -33.8 (FF, ingest entries; route stage -5.6)
     - 0
     - 0 router
     - 8897
   * - ``top-rebuild`` (builds B2, D)
     - 7e6e91e
     - fqu_top
     - clock tree, equal databases; route stage not finished
     - +0.4 (clock tree)
     - 0
     - +7.4 (FF)
     - n/a
     - n/a
     - 8602

   * - ``release-1.0.1-attempt`` (tile)
     - 839c547
     - fqu_tile
     - ECO, views, router's check, recorded and release sign-off PASS
     - +19.6
     - 0
     - +6.1 (FF)
     - 0
     - 0 router; 0 standing markers
     - 7145
   * - ``release-1.0.1-attempt`` (top, builds A and B)
     - 839c547
     - fqu_top
     - finish (extracted); ECO stopped (GRT-0703)
     - -20.8 (route stage -53.0, record loop)
     - -66.3
     - -34.2 (FF; route stage -49.8)
     - 0
     - 0 router
     - 8886
   * - ``release-1.0.1-attempt`` (A-eco: the ECO of 540265d by hand on a copy of A's finish database)
     - 540265d
     - fqu_top
     - ECO; sign-off timing, layout and logic groups (clocks and electrical fail)
     - +3.9 (sign-off +3.9)
     - 0
     - +7.2 (FF; sign-off +10.9)
     - n/a
     - 0 router; 0 standing markers; sign-off routing passes
     - 9177
   * - ``top-die-cap`` (trial ``eco-net-split``: the ECO of 138bff9 by hand on a copy of build A's finish database)
     - 138bff9
     - fqu_top
     - ECO; sign-off timing, layout, logic and decks groups pass; die over the outline goal
     - +7.6 (sign-off +4.3)
     - 0
     - +5.4 (FF; sign-off +5.4)
     - n/a
     - 0 router; 0 standing markers
     - 9178
   * - ``top-die-cap`` (builds T1 and T2, equal through the ECO)
     - eda9364
     - fqu_top
     - ECO, router's check, sign-off run: clocks fail (port skew 83.2 ps), 28 checks pass
     - +2.3 (finish -4.0; sign-off +2.3)
     - 0
     - +11.5 (FF; finish -5.8)
     - 0
     - 0 router; 0 standing markers; sign-off DRC passes
     - 8969

   * - ``level-log2`` (L1)
     - cdc36c9 (tile sign-off at e64e58d)
     - fqu_tile
     - ECO, views, router's check, recorded sign-off PASS (outline 79.11 um)
     - +7.9
     - 0
     - +6.8 (FF; sign-off +5.7)
     - 0
     - 0 router; 0 standing markers; sign-off DRC passes
     - 7151
   * - ``level-log2`` (L1)
     - cdc36c9
     - fqu_top
     - route stage, global routes; stopped in hold repair
     - -273.3 (global routes; placement -43.8, clock tree -46.6)
     - n/a
     - -179.9 (FF, global routes)
     - 0
     - not run
     - 8941 (clock tree)
   * - ``level-log2`` (L2)
     - 490fa51
     - fqu_tile
     - ECO, views, recorded sign-off PASS (outline fixed at 79.38 um)
     - +5.5
     - 0
     - +6.3 (FF, flow and sign-off)
     - 0
     - 0 router; sign-off DRC passes
     - 7161
   * - ``level-log2`` (L2)
     - 490fa51
     - fqu_top
     - route stage, global routes; repair not ended
     - -234.6 (global routes; placement -39.3, clock tree -42.9)
     - n/a
     - -117.3 (FF, global routes; clock tree -28.0)
     - 0
     - not run
     - n/a
   * - ``top-record-loop`` (trials A, B, D, E, scratch folders)
     - 6e2e606 to ba9fe92 and uncommitted variants
     - fqu_top
     - placement on build L2's floorplan
     - -4.2 (E, kept); B -6.5, D -53.7, A -106.9
     - -21.4 (E)
     - not run
     - E 0; B 447, D 861, A 809 (ten rounds)
     - not run
     - 6817 (B)
   * - ``top-record-loop`` (R1)
     - 6e2e606
     - fqu_top
     - route stage, global routing; stopped with overflow after 32 of 50 rounds
     - -3.8 (clock tree)
     - -10.0 (clock tree)
     - +5.8 (FF, clock tree)
     - not removed
     - not reached
     - n/a
   * - ``top-record-loop`` (R2)
     - ba9fe92
     - fqu_top
     - route stage; stopped on its bound after repair
     - -56.0 (global routes before repair), -620.4 after it
     - n/a
     - -10.1 (FF, global routes)
     - 0
     - not reached
     - n/a
   * - ``top-record-loop`` (R3)
     - df17a32
     - fqu_top
     - detailed route; stopped after eight passes (3,921 violations)
     - -56.0 (global routes before repair), -81.4 after repair
     - n/a
     - +2.0 (FF, global routes after repair)
     - 0
     - 3,921 router (not converged)
     - n/a
   * - ``top-record-loop`` (trials F, G, scratch folders)
     - df17a32 and uncommitted variants
     - fqu_top
     - F clock tree; G global routing, overflow left after 22 of 50 rounds when it was stopped
     - F -42.8 placed, -93.0 clock tree; G -2.5 placed, -0.2 clock tree
     - G -8.3 placed
     - F +6.8, G +5.4 (FF, clock tree)
     - F 0, G 514 (ten rounds at placement)
     - not run
     - n/a
   * - ``top-east-pair`` (trials S1 to S5, scratch folders)
     - 91cdfd5 and uncommitted variants
     - fqu_top
     - placement, east SRAM pair moved 13.5 or 20.25 um east
     - S3 -3.2 (kept); S1 +9.5, S2 +28.6, S4 -20.4, S5 -3.4
     - S3 -3.8
     - not run
     - 0 in all (ten rounds)
     - not run
     - n/a
   * - ``top-east-pair`` (P1)
     - 6f96342 (placement and clock tree of trial S3)
     - fqu_top
     - ECO; sign-off run (FAIL: ir, slack, electrical)
     - +1.2 (sign-off +1.205; route stage -16.8 after repair, finish -37.9)
     - 0
     - -5.4 (FF, flow and sign-off; 2 endpoints)
     - 0
     - 0 router (route stage converged in 7 passes, ECO in 9); 0 standing markers; sign-off DRC passes
     - 9303.8
   * - ``top-east-pair`` (P2)
     - 86358fd (route stage and earlier at 6209d8d, equal inputs)
     - fqu_top
     - ECO with its last session; sign-off run (SIGNOFF PASS, 29 checks); own checks, SLVT, bump and floorplan checks, hand-off views
     - +2.1 (sign-off +2.105; route stage -24.2, finish -41.9)
     - 0
     - +5.5 (FF, flow and sign-off +5.528, both modes)
     - 0
     - 0 router; 0 standing markers; sign-off DRC and LVS pass
     - 9306.6

Records
-------

- ``tile-synthesis.rst``: the ABC script and the register file size (ENTRIES).
- ``trial-placement.rst``: both levels placed at full size on their floorplans.
- ``top-placement.rst``: the band height and the placer's routability mode at the top.
- ``tile-first-signoff.rst``: the tile routed to GDS and its first and second full sign-off runs.
- ``tile-eco.rst``: the SLVT ECO on the routed tile and its third sign-off run.
- ``top-clock-tree.rst``: the top's clock trees and the SRAM clock lead.
- ``tile-reroute.rst``: the tile rerouted with port buffers, and its passing sign-off run.
- ``top-route.rst``: both routed tops and their full sign-off runs.
- ``top-reroute.rst``: the third routed top with the fixes from the second, its sign-off run, and the top's ECO stage.
- ``top-parasitics.rst``: the top's estimate of wire parasitics before detailed routing against its extraction, and the fitted layer values.
- ``top-eco-clock.rst``: the clock latency that the top's ECO moved, and the ECO's new order of repairs.
- ``tile-closure.rst``: the tile with the rotating register file allocation, and its passing sign-off run.
- ``top-closure.rst``: the top against the new tile views, stopped in detailed routing.
- ``release-1.0-attempt.rst``: the rebuild from an empty build folder, the tile's recorded and release sign-off runs, and the two tops stopped at global routing.
- ``release-1.0.rst``: the top to GDS with the clock trim, its recorded sign-off run, the own checks and the hand-off views.
- ``top-route-clock.rst``: the top's clock at global routing against the tree stage and against extraction, and the port registers' clock trim on global routes (run ``release-1.0``).
- ``top-enable-copy.rst``: the merge slot gates' own enable logic against the last setup miss, and the tile's hold ECO that was taken back.
- ``release-1.0-clean.rst``: both levels from an empty build folder in one ``make signoff``, the tile's hold by flavour, the tile's fast view with its early clock-to-output, and the sign-off runs.
- ``release-1.0-repair.rst``: the top's routing repair of one M3 corner spacing, and release 1.0: recorded and release sign-off runs of both levels PASS in one ``make signoff``.
- ``top-rebuild.rst``: where two builds of release 1.0's top part and the two causes pinned, the merge's return register stage, and the router's checker over the whole die with its markers confirmed on moved grids.
- ``release-1.0.1-attempt.rst``: one ``make signoff SIGNOFF_RELEASE=1`` from an empty folder; the tile signed off, the top equal in two builds through the route stage and stopped in its ECO; the clock tree's spread once routed, and trials on it.
- ``top-die-cap.rst``: long nets cut in the ECO, the die capped inside the outline goal, two equal builds of the top through the ECO and their port registers' clock missed by the clock trim.
- ``level-log2.rst``: the exact truncated log2, the bump feed and the SLVT share after the ECO; the tile signed off on a moved outline, the top's global routes missing by over 200 ps in two builds, and the causes found.
- ``top-record-loop.rst``: the record loop's logic packed by the east register file, global routing layers by resistance, and the top built on them.
- ``top-east-pair.rst``: the east SRAM pair moved east to widen the record loop's part of the band, the first top routed on the current RTL and its sign-off run (build P1), the register files' M5 straps and the last ECO session (build P2).
