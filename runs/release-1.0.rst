Run release-1.0
===============

Purpose: release 1.0 from the build of the previous attempt, with the
port registers' clock trimmed on global routes at the top (record
``top-route-clock``). Not a release: the top is not signed off.

Build
-----

- Tile: unchanged since run ``release-1.0-attempt`` (commit 0d7deee; its
  synthesis, placement and routing were taken from the build folder, as
  make found their inputs unchanged).
- Top: placement at a density of 0.45 (commit 239d59e), clock tree, route
  stage with the clock trim, finish, ECO with a second trim on the
  extracted wires, at commit 307d9db and 12 threads. Four starts of the
  route stage; the first three stopped (record ``top-route-clock``). The
  fourth took the top from its clock tree to its ECO's GDS in about one
  hour (11:38 to 12:35 UTC): clock tree 5 minutes, route stage 30,
  finish 1, ECO stage 19.

.. list-table:: Top after each stage (the flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Port registers at SS (ps from the mean)
     - Cells
   * - Placement
     - +4.5
     - not timed
     - not timed
     - 36,785
   * - Clock tree
     - -13.2
     - +10.8 / +5.0
     - -24.7 to +13.3 (placement estimates)
     - 46,520 (trial ``top-density``, same database)
   * - Route (global routes after repair)
     - -55.4
     - +9.3 / +0.1
     - -17.3 to +16.7
     - 47,650
   * - Finish (extraction)
     - -57.1
     - -1.2 / -6.1
     - -26.0 to +20.3
     - 47,650
   * - ECO (extraction)
     - -20.2
     - +8.0 / +5.8
     - -15.0 to +19.6
     - 47,743

The ECO changed 110 cells: 4 delay buffers of the clock trim on one early
leaf, setup and hold repair, and 12 cells swapped to SLVT. Detailed routing
of the ECO ended with 0 router violations.

Sign-off runs
-------------

- ``signoff run signoff/fqu_tile.toml --record -j 3``: SIGNOFF PASS
  fqu_tile, 27 passed.
- ``signoff run signoff/fqu_tile.toml --release -j 3``: SIGNOFF PASS
  fqu_tile, 28 passed.
- ``signoff run signoff/fqu_top.toml --only timing -j 4``: electrical and
  clocks fail only on the pending rows for them, which no longer cover a
  failure ("nothing fails under the pending row: remove the row"); slack
  open on setup. The rows were then removed.
- ``signoff run signoff/fqu_top.toml --record -j 10`` (started before the
  rows were removed, 23 minutes): SIGNOFF FAIL fqu_top, 26 passed; failed:
  clocks and electrical, on the same two pending rows alone; open: slack.
  DRC, LVS (metal traced to the cells' pins; the kit has no LVS deck),
  antenna, power, IR drop, gate simulation, equivalence, mutants and the
  rest pass.

.. list-table:: Top figures of the recorded run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, SS / TT / FF (ns)
     - -0.0202 / +0.1541 / +0.2165
   * - Hold slack, functional, SS / TT / FF (ns)
     - +0.0080 / +0.0084 / +0.0058
   * - Setup slack, shift, SS (ns)
     - +0.1665
   * - Port skew (ns), limit 0.04715
     - 0.0290
   * - Clock latency / skew (ns)
     - 0.609 / 0.107
   * - Clock slew (ps)
     - 24.0
   * - Static IR drop (limit 2.5%)
     - 2.318% (16.2 mV), estimate (SRAM power from their typical views)
   * - Power, workload (mW)
     - 120.4, of it 98.6 in macros (the tiles at 5.62 mW each from the
       tile's own run, and the SRAMs); estimate
   * - Cell area (um2)
     - 8,261.4

The setup miss is 11 endpoints, by 42.4 ps in all: the far tiles' return
valid (``u_tile_3/ret_valid``) through about 120 um of buffered wire across
the band into the enables of the merge's clock gate copies, whose setup
time is 46 ps.

Own checks on the ECO netlists
------------------------------

- Four-state reset simulation (``make reset-sim``): 94 passed, 0 failed.
- Scan shift through every chain (``make scan-shift``): 18 passed, 0 failed.
- Flat timing with the eight tiles (``scripts/flat_timing.tcl``, on the
  parasitics of the ``--only timing`` run and the tile's recorded run):
  functional SS setup -20.3 ps, hold +4.9 ps (FAIL on setup); functional FF
  hold -1.7 ps on 2 ps of TNS (FAIL); shift SS setup +166.5 ps and shift FF
  hold +8.1 ps (PASS). Shift mode ran flat for the first time.
- Floorplan checks: not run in this run.

Hand-off views
--------------

``make handoff HANDOFF_RUN=release-1.0`` built both levels' views and the
manifest (build/handoff/manifest.json). The manifest marks the checkout
dirty: runs/signoff.csv held the new record, uncommitted at that moment.
The top's Liberty views against the database at 37 sampled ports: setup at
the inputs agrees within 0.01 ps; at the outputs the view is 4.7 to 6.9 ps
pessimistic for setup and 69 to 107 ps optimistic for hold, as for the
tile (the view's output hold is listed as a weakness).
doc/integration.rst still gives the figures of run ``top-reroute``.
