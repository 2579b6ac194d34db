Run top-rebuild
===============

Release 1.0 (run ``release-1.0-repair``, commit 7723428) did not rebuild
from its commit: a clean checkout of 5a54bad, built from an empty folder on
a machine of the same kind, repeated the tile and the top's synthesis,
floorplan and power grid byte for byte, and parted from the release's top
at placement (README, release status). This run finds where and why two
builds part, pins what can be pinned, moves the top's return data onto a
register stage, and adds the router's checker over the whole die. It is no
release: release 1.0 still stands, with the weakness that its top repeats
only on its own build folder.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Folder start
     - Stages
   * - release
     - 2e04fc7 (flow), 7723428 (repair, views)
     - empty (run ``release-1.0-clean``)
     - every stage
   * - A
     - 8b2d05e with the enable copy sort and the views of every flavour, ``optimize_mirroring`` still in (a working state, no commit of its own)
     - the release's tile stages copied (their inputs unchanged), top
       from synthesis
     - tile views (every flavour), top synthesis to the finish stage; its ECO was stopped
   * - B
     - as A
     - as A, started 2 minutes later, side by side with A
     - top synthesis to the clock tree; stopped in the route stage
   * - B2
     - the top's flow of 7e6e91e (both pins)
     - B's folder; placement and on
     - top placement to the route stage (stopped in the route stage)
   * - D
     - as B2
     - B2's placed database copied
     - top clock tree and route stage, side by side with B2 (as B2)

Thread counts were the Makefile's (12 for the top's stages, 8 for the
tile's). A, B, B2 and D ran side by side on one machine of 15 cores, so
their times are not those of a build alone.

Where builds part
-----------------

Stage outputs, first 16 hex digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - release (build folder)
     - clean checkout of 5a54bad (as reported)
     - A
     - B
   * - top ``2_floorplan.hash`` (content)
     - 2ba4d8101cd56549
     - 2ba4d8101cd56549
     - (new RTL)
     - (new RTL)
   * - top ``2_floorplan.odb``
     - 3c806fc1272ebf6f
     - 3c806fc1272ebf6f
     - 215144e0d8a4ed41
     - 215144e0d8a4ed41
   * - top ``3_pdn.odb``
     - dac9556a31b63444
     - dac9556a31b63444
     - 8a508a589306e2ff
     - 8a508a589306e2ff
   * - top ``4_place.hash`` (content)
     - b4354f6b83d38b41
     - b4354f6b83d38b41
     - 5c8de6604ef227d4
     - 5c8de6604ef227d4
   * - top ``4_place.odb``
     - 2c6b9206a0136ab7
     - 1ab37a86163651ea
     - 7dad724cacd86294
     - 7dad724cacd86294
   * - top ``5_cts.odb``
     - c3bae5c6f9d84018
     - a3d827289a9b4d1e
     - 4bfa43a4f219dcc8
     - 57d5c6ab09b026fc
   * - tile ``fqu_tile.lef``, ``_ss.lib``, ``_ff.lib``
     - ba0c498b3d63c116, 86ad1523a2a8b859, add4d8e6086942a9
     - the same
     - rebuilt with every flavour; A and B equal
     - 
   * - tile ``8_eco.odb``
     - e53f68f620dcac7e
     - e53f68f620dcac7e
     - copied
     - copied

**Placement** (first part). Two placements of the release's power grid
database at 12 threads, side by side, with the placed instances (name,
cell, location, orientation, status) hashed at each step of
flow/fqu_top/4_place.tcl: equal after the port buffers and repeaters,
different after the clock gate enable copies, and different from there on
(after global placement, repair and legalisation; 13,168 and 13,358
instances mirrored). The two lists differed only in the numbers of the
copies (``_44295__enable_copy23`` in one, ``_44359__enable_copy23`` in the
other): the enable cone was sorted with ``lsort -unique`` on the database
handles' strings, which hold memory addresses, so the copies were created
in an order that changed from run to run. An unordered collection; pinned
in 7e6e91e by sorting the cone by instance name. With the register stage
(below) the copies find no cone that reaches a tile, and placement makes
none, but the sort stays. Builds A and B then placed to the same database
(7dad724cacd86294).

**Clock tree** (second part). A and B parted at the clock tree stage. Every
line of the two logs was equal except ``Mirrored 21830 instances`` against
``Mirrored 21829``, and the two databases differed in one instance, the
trim buffer ``clock_trim_1749516``, in orientation only (MY against R0);
nets and connections were equal. ``optimize_mirroring`` therefore chose
differently once from equal inputs; run twice on the placed database alone,
it mirrored 14,072 instances both times, so the difference shows only on
some inputs. Its source was not read. Pinned in 7e6e91e by leaving
``optimize_mirroring`` out of the top's placement and clock tree stages
(cells keep their rows' orientation). The tile's stages still call it; the
tile repeated to the last digit in the clean checkout and in A and B.

**After both pins.** B2 placed with the flow of 7e6e91e (c7700f996406ee1e, setup
+18.6 ps at SS, 38,150 cells), and B2 and D built the clock tree from that
database side by side: equal, 9f042b06b657e559 (setup +0.4 ps at SS, hold
+7.4 ps at FF, 49,768 cells, 2,189 hold buffers).
Their route stages ran side by side and were stopped in detailed routing,
their logs equal to that point but for run times (204 hold buffers on
global routes in each, 24,016 violations after the router's first
iteration in each); their databases were not compared.

Not yet shown repeatable: the finish stage's extraction and the ECO, which
no two builds of this commit have reached. The tile's
stages use ``optimize_mirroring`` still and repeated in three builds.

Return path
-----------

Commit 8b2d05e registers each taken result once in the band before the
merge's slots (rtl/fqu_merge.sv, RETURN REGISTERS): the tile's valid after
the handshake, the slot group, the store and the 96 data bits, 816
flip-flops. The slot gates are then enabled from these registers beside
them, and the slot data comes from them. The ready loop is untouched and
answers in the cycle of the take. Checks on the new RTL:

- bench (tb/run_bench.sh): 12 of 12 runs pass; ``wave_cycles`` 8.0,
  ``wave_cycles_p16`` 28.4, as before;
- rate table (tb/run_rate.sh): every bound met, 8.0 cycles a wave at
  p = 1, 2, 4; 10.0 at 5; 16.0 at 8; 24.0 at 12; 32.0 at 16;
- ``signoff run signoff/fqu_top.toml --only lock,design,bench,coverage,mutants``:
  PASS in all five (bench 16 of 16, coverage 7 of 7, mutants 2 of 2; the
  two survivors are the tile's register file ones already listed);
- synthesis: 36,661 top cells (35,022 before), within the size bar of 1.5
  times the 36,000 cells of the top's limits.

scripts/return_path.tcl reports, on one stage's database, setup at SS and
hold at FF of the paths from the tiles' ``ret_`` outputs and of the paths
into the slot registers' D and the slot gates' enables, with the stage's
own estimates (placement: the platform's wire values, ideal clocks; clock
tree: clock wires on M5, propagated clocks; finish and ECO: the extracted
SPEF). Worst slack in ps, failing endpoints in brackets:

.. list-table::
   :header-rows: 1

   * - Stage
     - release: from tiles, setup SS
     - release: hold FF
     - A: from tiles, setup SS
     - A: from tiles, hold FF
     - A: into slots, setup SS
     - A: into slots, hold FF
   * - placement
     - +282.1 (at ``ret_ready``; slot gates +464.8)
     - -22.9 [317] (slot data)
     - +329.8
     - -25.6 [667] (``taken_data``; hold is not repaired at placement)
     - +459.4
     - +32.2 [0]
   * - clock tree
     - +51.2 (slot gate enable)
     - +7.4
     - +227.2
     - +7.5
     - +230.8
     - +6.7
   * - route stage, global routes after repair (stage's path report)
     - not among the ten worst (better than -24.7; worst -40.7 at ``record_data``)
     - -38.5 (slot SI), hold repair stopped (RSZ-0064, 161 buffers)
     - not among the ten worst (better than -21.5)
     - closed to the 8 ps margin (1,113 buffers)
     - not among the ten worst
     - closed to the 8 ps margin
   * - finish (extracted)
     - +55.7
     - -25.2 [49] (slot data)
     - +186.2
     - +8.4 [0]
     - +245.0
     - +4.2 [0]
   * - ECO (extracted)
     - +60.9
     - +6.3
     - not reached
     - 
     - 
     - 

Build A's route stage ended with no overflow and no router violation,
setup -62.4 ps at SS and hold -5.6 ps at FF (one endpoint) on global
routes, against -40.7 and -38.8 ps in the release. Its finish stage
(extracted) read setup -37.5 ps (TNS -78.3) at SS and hold -33.8 ps at FF
(TNS -324.3); the hold misses there lie in the ingest's entry registers
(``u_ingest.entry_data[873]/D`` and nine more), not on the return path.
Build A still used ``optimize_mirroring``, and its ECO was not run.

The return path no longer sets the top's setup or hold: at the clock tree
the worst setup on it moved from +51.2 ps to +227.2 ps, and the route
stage's hold repair on global routes closed to its margin where the
release's had stopped. The price is in hold buffers: the clock tree stage
placed 2,709 in A (1,438 in the release), 304 of the last buffers of a
chain on ``taken_data`` and 175 on slot data, the rest on scan links as
before. The worst setup path at the route stage is now the record loop
(``u_merge.oldest_wave[1]``, ``leader_key``, ``record_data``), -62.4 ps
after repair on global routes against -40.7 ps (``record_data[22]``) in
the release at the same point; its launch register ``merge_store`` hangs on a clock leaf whose net
took 113.9 ps at SS on global routes.

Router's checker over the whole die
-----------------------------------

flow/route_check.tcl runs ``drt::check_drc`` window by window over the
whole die of a level's ECO database (20 um windows on the tile, 80 um on
the top; the whole tile at once took over 40 GB and was stopped by the
system), and ``make tile`` and ``make top`` end with it. A first version
failed on every marker. On release 1.0's databases it found 452 markers on
the tile and 373 on the top, most naming one net only (Lef58EolKeepOut on
M2 and M3, Metal Spacing, Corner Spacing, Lef58SpacingEndOfLine, Min
Width), where sign-off had passed routing and DRC. The tile's markers were
already in its database straight after detailed routing, whose last
iteration counted 0 violations, and one of them is a net's own 36 nm M2
jog between two vias.

The markers follow the checker's tiling. On a 20 um window of the tile,
the checker found 24, 22 and 32 markers with the global routing grid as
written and moved by 2 and by 4 cells, and none of these in two of the
three. On a small ASAP7 block routed for this purpose (the platform's
example design), the checker gave 5 such markers on one grid and none on
most grids with a changed step, and the kit's KLayout deck found no metal
spacing, width or area error there. A removed wire showed on every grid step tried.
The check now runs each window that has markers again on the two moved
grids, fails on a marker that either finds too (same type and layer,
overlapping box), and lists the rest as found on one grid only:

.. list-table::
   :header-rows: 1

   * - Database
     - First pass
     - Standing
     - Time (8 threads, shared machine)
   * - release tile ``8_eco.odb``
     - 452
     - 0
     - 33 min, 4.5 GB
   * - release top ``8_eco.odb``
     - 373 (the M3 corner spacing at ``net9043`` among them)
     - 0
     - 17 min, 9.8 GB
   * - release tile, one INVx1 moved four sites off its wires
       (tests/cases/route_check_moved_cell.tcl, 10 x 9 um around it)
     - 2 (Min Area on M1)
     - 2, the step fails
     - under 1 min
   * - the same area of the unchanged tile
     - 0
     - 0
     - under 1 min

The check was not tried on a real spacing break between two nets: the
one sign-off found in run ``release-1.0-clean`` was repaired in place, and
no copy of that database is left. A real marker on the tile edges of both
moved grids would be listed as found on one grid only.

The placed top of B2 (``fqu_top_top-rebuild_place.png``): the merge
(blue) fills the band between the SRAMs, with its return registers among
the slots.

Still open
----------

- No build of the current commit has reached the finish stage, the ECO or
  sign-off, so release 1.0.1 is not made: the return path's figures after
  extraction, the ECO's size, the record loop's setup after the ECO, the
  route check on the new databases and a second build's checksums through
  the ECO are all still to come.
- The record loop is now the top's worst setup path at the route stage
  (-62.4 ps on global routes after repair in A); its launch clock leaf was
  not yet looked at on the routed database.
- Hold buffers: the register stage moved hold work from the slots to the
  new registers and did not reduce it at the clock tree stage (2,709 and
  2,189 buffers in A and B2, 1,438 in the release).
- The route check's confirmation on moved grids rests on the checker's
  tiling as observed, not on its source, and was not tried on a real
  spacing break between two nets. Sign-off's DRC stays the judge of the
  layout.
- Release 1.0 remains the release, and it does not rebuild from its commit
  (README).
