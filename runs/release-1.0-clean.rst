Run release-1.0-clean
=====================

Both levels were rebuilt from an empty build folder. The tile ran through
its ECO and views with ``make tile`` at commit 4c5feaa plus the hold swap
below (its stages up to the finish are those of 4c5feaa), and
``make signoff SIGNOFF_RELEASE=1 HANDOFF_RUN=release-1.0-clean`` then ran
at commit 2e04fc7, 8 threads for the tile, 12 for the top. It rebuilt the
tile's views and the top from synthesis, ran the sign-off command on both
levels (recorded and release runs), the own checks, the floorplan checks
and the hand-off views.

Tile hold at FF
---------------

Flat timing of run ``top-enable-copy`` read the walker's shift path into
``remaining[3]/SI`` at -0.1 ps in tiles 0 and 5, where the tile alone read
+1.1 ps. Adding hold buffers to the routed tile had cost 26 ps of setup,
because their nets could only be routed by routing every signal net again.
The tile's ECO now moves cells on paths under 6 ps of hold to a slower
flavour (SLVT to LVT, LVT to RVT), which keeps every wire, while every pin
of the cell keeps 10 ps of setup and its slew stays under 250 ps
(flow/hold_flavour.tcl)::

    hold flavour: 3 cells to a slower flavour, 0 taken back, hold 1.1 -> 6.1 ps (margin 6.0 ps)

.. list-table:: Tile after its ECO
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.0-clean``
   * - Setup WNS at SS, flow / sign-off (ps)
     - +19.6 / +19.6
     - +19.6 / +19.6
   * - Hold WNS at FF, flow / sign-off (ps)
     - +1.1 / +1.1
     - +6.1 / +6.1
   * - RVT cells
     - 0
     - 3

Tile's fast view
----------------

Sign-off of the top reads the tile through its Liberty views, and in run
``top-enable-copy`` it put hold on the tiles' return data into the merge
slots 8 ps above flat timing (+2.0 against -6.0 ps at FF). The cause is in
the view. The timer writes one clock-to-output table for each output
transition, from the latest arrival, and uses it for hold too. On the tile
alone at FF, without derates and with 5 fF at the port, ``ret_data[54]``
reads:

.. list-table:: Arrival at ``ret_data[54]`` from the clock port, FF (ps)
   :header-rows: 1

   * - Source
     - Rising output, early / late
     - Falling output, early / late
   * - Database with its parasitics
     - 210.6 / 218.5
     - 210.1 / 218.0
   * - View as written
     - 225.0
     - 224.3

The early and late arrivals differ by 8 ps because the kit gives pins a
smaller capacitance for early analysis. The fast view's tables are now
moved earlier by the difference between the database's earliest arrival
and the view's value at the SDC's port load, output by output and
transition by transition (flow/views.tcl): 214 tables, by 11.5 to
19.5 ps. The slow and typical views keep the late tables, which serve
setup. Setup at FF through the fast view reads up to 19.5 ps optimistic,
where the top has more than 150 ps of slack.

Top
---

With the fast view's early clock-to-output the top's repair sees the
return data's real hold at FF. The clock tree stage inserted about as
many cells as in run ``top-enable-copy`` (46,004 against 45,967), but at
global route the return data into the merge slots read -45.7 ps at FF
(``u_tile_1/ret_data[46]`` into ``u_merge.g_store[1].g_slot[1].data[46]``,
after the port clock trim delayed the slot gates' clock), and after setup
repair -106.7 ps over 1,779 endpoints. Hold repair on global routes then
took 30 minutes and placed only 161 buffers (RSZ-0064, -38.8 ps left).
The ECO placed 2,738 hold buffers on the finish stage's extraction and
routed every signal net again (0 router violations); its flavour session
swapped 205 cells to SLVT for setup and 8 cells to slower flavours for
hold on the ECO's own extraction::

    slvt swap: 205 cells to SLVT, 0.4 % of 51687 cells (cap 25 %)
    slew: 0 drivers to SLVT
    hold flavour: 8 cells to a slower flavour, 0 taken back, hold 3.4 -> 6.3 ps (margin 10.0 ps)

.. list-table:: Top after each stage (the flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Port registers at SS (ps from the mean)
     - Cells
   * - Placement
     - +8.2 / 0
     - not timed
     - not timed
     - 36,987
   * - Clock tree
     - -5.5 / -5.5
     - +15.3 / +4.2
     - -13.8 to +14.4
     - 46,004
   * - Route (global routes after repair)
     - -40.7 / -636.4
     - +8.6 / -38.8
     - -22.7 to +6.8
     - 48,924
   * - Finish (extraction)
     - -22.7 / -1,291.2
     - +13.1 / -25.2
     - -26.0 to +12.9
     - 48,924
   * - ECO, first session (extraction)
     - -29.7 / -711.5
     - +24.7 / +3.4
     - -23.1 to +11.6
     - 51,687
   * - ECO, flavour session
     - +5.8 / 0
     - +24.7 / +6.3
     - -23.1 to +11.6
     - 51,687

Against run ``top-enable-copy`` the route stage started 11 ps worse in
setup (the record loop, ``u_merge.leader_key`` and ``record_data``) and
34 ps worse in hold, and the route stage took 2 hours 10 minutes instead
of about 35 minutes, most of it in hold repair on global routes. The
slot gates' clock trim, which makes the slot registers' clock later than
the tiles' for setup, is now the main hold cost on the return data.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/fqu_tile.toml --record -j 3``
     - SIGNOFF PASS, 27 checks (setup +19.6 ps, hold +6.05 ps, IR 0.145%)
   * - ``signoff run signoff/fqu_tile.toml --release -j 3``
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/fqu_top.toml --record -j 8``
     - SIGNOFF FAIL, 27 checks passed, routing and drc failed on one spot (setup +5.8 ps, hold +6.3 ps, port skew 25.4 ps, IR 2.317%, power 119.5 mW with the tiles, estimate)
   * - ``signoff run signoff/fqu_top.toml --release -j 8``
     - not run (``make signoff`` stopped after the recorded run)

The top's routing check reads one violation that the router's own count
(0) did not include::

    FAIL  routing      5 of 6 items passed, 1573 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net13816 and net9262 at 187.479 164.058 um

The DRC deck marks the same spot (``M3.S.6``, corner-to-corner spacing
of 20 nm at 187.48, 164.06 um). ``net13816`` joins two of the ECO's hold buffers, and ``net9262`` is a
scan enable net from the placement's buffering. Both were routed again in
the ECO's full signal reroute. The fix is a scripted repair of those two
nets on the ECO's database, followed by the sign-off run, and is not done.

Own checks, on the ECO netlists and the parasitics of the recorded runs:

- Flat timing with the eight tiles (``scripts/flat_timing.tcl``, one
  session a corner and mode): functional SS setup +5.8 ps, hold +24.4 ps;
  functional FF hold +4.8 ps (setup +181.5 ps); shift SS setup +174.4 ps,
  hold +34.3 ps; shift FF hold +11.2 ps. PASS in all four. In run
  ``top-enable-copy`` functional FF hold was -6.0 ps.
- Four-state reset simulation (``make reset-sim``): 94 passed, 0 failed.
- Scan shift through every chain (``make scan-shift``): 18 passed, 0 failed.
- Floorplan checks (``make check-tile``, ``make check-top``): PASS.

These ran by hand beside the sign-off run, with the same make targets and
scripts, because ``make signoff`` runs them only after the top's recorded
run. The hand-off views of this run were not built, and the top's release
run did not complete.
