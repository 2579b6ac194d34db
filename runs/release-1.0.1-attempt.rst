Run release-1.0.1-attempt
=========================

``make signoff SIGNOFF_RELEASE=1 HANDOFF_RUN=release-1.0.1`` at commit
839c547, from an empty build folder on a new machine of the usual kind (15
cores, 47 GB), at the Makefile's thread counts (8 for the tile's stages, 12
for the top's). The tile signed off in its recorded and release runs; the
top's ECO stopped in its clock trim, so the top was not signed off and the
second phase (top release run, own checks, floorplan checks, hand-off) did
not run. It is no release. Beside it, a second top build from the same tile
(B) and a second tile build (T) show where builds repeat, and trials on the
clock tree database look for the cause of the top's clock spread on
routes.

Builds and times
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Folder
     - Stages
     - Times (machine shared with the other builds and trials)
   * - A (the ``make signoff`` run)
     - empty
     - tile: every stage, views, route check, recorded and release
       sign-off runs; top: synthesis to the finish stage, ECO stopped
     - tile stages and views 60 min, route check 9 min, recorded sign-off
       run 35 min, release run 46 min; top synthesis 30 s, floorplan to
       placement 9 min, clock tree 13 min, route stage 88 min, finish 2 min;
       the ECO stopped after 3 min
   * - B
     - A's tile folder copied (its stage inputs unchanged), top from
       synthesis
     - top synthesis to the route stage, side by side with A
     - route stage ended 23 min after A's
   * - T
     - empty, tile only
     - tile synthesis to the ECO, while A's top ran
     -

Tile
----

Build A repeated run ``release-1.0-clean``'s figures: route stage +15.1 ps
setup at SS and +10.0 ps hold at FF, finish +19.6 and +1.1 ps, ECO +19.6 ps
setup at SS and +6.1 ps hold at FF with three cells moved to a slower
flavour, 46,332 cells, no overflow, no router violation.
``signoff run signoff/fqu_tile.toml --record -j 3``: SIGNOFF PASS fqu_tile,
27 passed; ``--release``: SIGNOFF PASS, 28 passed. Of the recorded figures
only the power moved: 5.6162 mW against 5.61994 mW in runs/signoff.csv
before; its cause was not found.

The router's checker over the whole tile after the ECO (``route_check``):
452 markers in the first pass (32 windows of 20 um), none found again with
the global routing grid moved by 2 or by 4 cells, so 0 standing; 645 s.

Checksums (first 16 hex digits of SHA-256). Build T was made on the same
machine from an empty folder, at the same commit:

.. list-table::
   :header-rows: 1

   * - File
     - A
     - T
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``
     - 6e23539460d75b76, 5e612ae97cd38934, 4dd02b0d940f8a80
     - the same
   * - ``4_place.odb``, ``5_cts.odb``
     - 6b53b26c7978d949, 92845e967c938ab1
     - the same
   * - ``6_route.odb``
     - 4bfde9a479cfd02b
     - 1310bcbd8b7b717b
   * - ``6_route.odb`` written as DEF
     - equal (50,648,615 bytes, compared byte for byte)
     - 
   * - ``6_final.odb``, ``8_eco.odb``
     - c780090a2fc33818, fdff3cb400c2fead
     - e11f5644c23c0e53, d999652080ca1d20
   * - ``fqu_tile.lef``
     - ba0c498b3d63c116 (as in release 1.0)
     - 
   * - ``fqu_tile_ss.lib``, ``fqu_tile_ff.lib`` (every flavour read)
     - 6da77addd51a9b26, eb0b2160ee564d33
     - 

From the route stage on, the two tile databases differ while their logs
(run times aside), reports and DEF are equal. The files first differ 189,690
bytes in, in lists of object numbers that are grouped five then three in one
file and three then five in the other, and their lengths differ by 16 bytes.
The detailed router's pin access runs on several threads; that the lists are
its access points is a guess, not read from the database's source. A
database checksum therefore does not show whether two builds of the routed
tile are the same design; the DEF does. Release 1.0's tile ``8_eco.odb``
(e53f68f620dcac7e in both of its builds) differs from A's for the same
reason or another; no DEF of release 1.0 is left to tell.

Top
---

Checksums of the top's databases; the earlier builds B2 and D
(runs/top-rebuild.rst) ran the same top flow on another machine:

.. list-table::
   :header-rows: 1

   * - File
     - A
     - B
     - B2 and D
   * - ``2_floorplan.odb``, ``3_pdn.odb``
     - 215144e0d8a4ed41, 8a508a589306e2ff
     - the same
     - the same
   * - ``4_place.odb``
     - c7700f996406ee1e
     - the same
     - the same
   * - ``5_cts.odb``
     - 9f042b06b657e559
     - the same
     - the same
   * - ``6_route.odb``
     - 0f05be832ad46452
     - the same (and the same stage report)
     - not finished

So two builds on one machine gave the same top database through the route
stage, and builds on two machines the same through the clock tree stage.

Stage figures of A (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Cells
     - Notes
   * - placement
     - +18.6
     - (ideal clocks)
     - 38,150
     -
   * - clock tree
     - +0.4
     - +7.4
     - 49,768
     - 2,189 hold buffers; port registers -25.5 to +39.1 ps at SS
   * - route stage, global routes, before repair
     - -114.0
     - -80.7
     -
     - the record loop; slot scan links
   * - route stage, after repair
     - -53.0 (TNS -379.0)
     - -49.8 (TNS -883.6)
     - 53,435
     - hold repair stopped (RSZ-0064, 204 buffers); overflow 0, router 0
   * - finish (extracted)
     - -20.8 (TNS -66.3)
     - -34.2 (TNS -647.5); SS -21.3
     - 53,435
     - port registers -34.8 to +35.4 ps at SS
   * - ECO
     - stopped
     -
     -
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``

Return path
-----------

scripts/return_path.tcl on A's databases, worst slack in ps with failing
endpoints in brackets (placement: ideal clocks; clock tree: clock wires on
M5; finish: the extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Stage
     - From tiles, setup SS
     - From tiles, hold FF
     - Into slots, setup SS
     - Into slots, hold FF
   * - placement
     - +328.8
     - -25.5 [667] (``taken_data``, not repaired at placement)
     - +459.4
     - +32.7
   * - clock tree
     - +206.1
     - +8.1
     - +222.9 (slot gate enable)
     - +8.1
   * - route stage after repair (stage's report of the ten worst)
     - not among them (better than -13.5)
     - not among them (better than -25.4)
     - not among them
     - -27.3 (``g_store[1].g_slot[22].data[4]/D``)
   * - finish
     - +192.7
     - -4.0 [5]
     - +254.6
     - -11.9 [89]

The return path no longer sets the top's setup: the slot gates' enables
meet it by 223 ps at the clock tree stage without a late slot clock (the
release read +51.2 ps there). Hold on it follows the clock on routes, below.

Clock on routes
---------------

The top's misses from the route stage on come from the clock tree's spread
once its wires are routed, not from the data paths. On the clock tree
database, every sink of ``clk`` (registers; tiles' clock pins with the
tile's insertion delay; SRAM clock pins with 40 ps of lead), arrival at SS
in ps, minimum / 10th percentile / median / 90th percentile / maximum:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Sinks at SS
     - Sinks at FF
   * - clock tree stage's estimate (clock wires on M5)
     - 527.2 / 559.2 / 568.0 / 579.2 / 609.1
     - 319.2 / 332.1 / 338.1 / 352.0 / 379.9
   * - global routes (route stage's values), before repair
     - 574.6 / 612.4 / 629.3 / 689.0 / 747.8
     - 349.3 / 370.5 / 384.6 / 431.4 / 472.0
   * - extraction of the finish stage
     - 526.0 / 564.1 / 585.1 / 645.7 / 693.2
     - 315.3 / 340.6 / 354.5 / 397.2 / 436.6

Global routes put the whole tree later than extraction, but both spread it
over about 80 ps between the 10th and 90th percentiles, four times the
estimate's 20 ps. Per sink, extraction less estimate is -10.3 ps at the
10th percentile, +18.1 at the median, +73.6 at the 90th and +112.8 at most
(SS); the latest are slot gate copies (``g_store[0].g_slot[16]``,
``g_store[1].g_slot[22]``, ``g_store[1].g_slot[7]``). On global routes the
growth sits in long nets of the tree's upper levels: ``clknet_4_11__leaf_clk``
(12 loads, 130 um half perimeter, 181 um of route) took 75 ps more to each
of its leaf buffers than the estimate, ``delaynet_157_clk`` (3 loads, 55 um
half perimeter) took 185 um of route. The worst setup path before repair,
``record_chosen`` to ``u_merge.leader_key[19]`` (-114.0 ps), launches 161 ps
later than it captures; the worst hold path, slot copy to slot copy on a
scan link (-80.7 ps), captures 132 ps later than it launches. A tree
balanced on the estimate leaves the wire-heavy branches late. Whether the
clock tree stage's skew trim (2,859 buffers ahead of the groups that were
early on the estimate) adds to this was not measured.

Trials on A's clock tree database, each judged at global routes before
repair (setup SS, hold FF, endpoints failing hold at FF, sinks at SS as
above):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup SS
     - Hold FF
     - Hold FF failing
     - Sinks at SS
   * - as built (clock on M4 to M7)
     - -114.0
     - -80.7
     - 1,680
     - 574.6 / 612.4 / 629.3 / 689.0 / 747.8
   * - clock routed on M5 to M7
     - -106.6
     - -50.8
     - 812
     - 559.6 / 593.8 / 614.1 / 644.9 / 707.1
   * - clock routed on M6 and M7
     - -116.2
     - -76.9
     - 877
     - 548.2 / 583.3 / 603.4 / 653.3 / 687.6
   * - tree rebuilt with ``-distance_between_buffers 50``
     - -140.9
     - -83.0
     - 913
     - 555.6 / 577.0 / 597.8 / 650.2 / 707.4
   * - tree rebuilt on the fitted M4 values (clock tree stage: setup
       -16.1, hold +4.9, 3,586 hold buffers, tiles 65 ps late against the
       band, port registers -62.3 to +18.7 ps)
     - -108.5
     - -38.8
     - 635
     - 562.2 / 601.9 / 624.5 / 650.5 / 727.3
   * - as built, then two rounds of a trim on global routes from the
       root down (delay ahead of each subtree whose sinks are all early,
       to the 90th percentile; trim buffers of late subtrees removed;
       1,166 buffers added, 186 removed)
     - -117.5
     - -42.6
     - 1,134
     - 611.6 / 657.4 / 675.7 / 691.6 / 734.9 (after the first round)

None of these is in the flow. The trim on routes narrowed the spread and
halved hold, but its buffers, which delay cells and not wires, cannot
balance SS and FF at once where a branch is late by its wires (its FF
bound stopped the SS setup repair of the record loop, whose capture leaf
``clkbuf_leaf_97_clk_regs`` stayed 100 ps early at SS). The fitted M4 values
in the tree stage gave the best hold on routes, at the cost of the
clock tree stage's own setup and of the tiles' branch, which its trim did
not bring level.

ECO stop
--------

The ECO's clock trim on the extracted wires (port registers' leaves beyond
25 ps) found one early leaf and five late ones, and stopped in
``remove_buffers`` on the late ones' trim buffers. With the two nets'
wires removed first it stopped the same way. Removing a buffer seems to
join its two nets' global routes, which needs a segment at the buffer's
pin, while the ECO session holds global routes only as the routed
database's guides; the router's source was not read. flow/fqu_top/cts_clock_trim.tcl now takes a trim buffer out of a
routed database by database edits (loads to the input net, buffer and
output net removed, the joined net left to be routed again, as every net
the trim touches is); the route stage, which trims on its own global
routes, keeps ``remove_buffers``.

The ECO and flavour sessions of 540265d were then run by hand on a copy of
A's finish database, in a folder of their own with A's tile (build A-eco):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - clock trim on the extracted wires
     - 1 buffer added, 5 trim buffers removed by the new edits
   * - repair on the finish stage's extraction
     - 111 slew misses (41 cells resized, 12 buffers); setup on 14
       endpoints, 16 cells to SLVT; hold on 3,002 endpoints at the 16 ps
       margin, 3,960 hold buffers; 4,050 cells changed, 7,503 nets with new
       guides, every signal net routed again, router 0 violations
   * - flavour session on the ECO's extraction
     - 185 cells to SLVT for setup, 1 slew driver to SLVT, 14 cells to a
       slower flavour for hold (-1.2 to +7.2 ps at FF)
   * - result (flow, extracted)
     - setup +3.9 ps at SS (TNS 0), hold +7.2 ps at FF and +13.4 ps at SS,
       57,403 cells, 9,176.7 um2; port registers -21.4 to +24.4 ps at SS
   * - return path (scripts/return_path.tcl on the ECO's SPEF)
     - from tiles: setup +170.3, hold +15.4 at FF; into slots: setup
       +254.1, hold +12.1 at FF; none failing
   * - router's checker over the whole top (30 windows of 80 um)
     - 383 markers in the first pass, none found again on the moved grids:
       0 standing; 340 s

``signoff run signoff/fqu_top.toml --only timing -j 6`` on A-eco (its own
output folder; about 12 minutes): SIGNOFF FAIL, 6 passed (corners,
parasitics, slack, constrained, sdc, exceptions), failed clocks and
electrical. Slack passed in every mode and corner (setup +3.9 ps, hold
+10.9 ps; 54,348 endpoints timed). The two failures:

- clocks: clock slew at TT 142.69 ps against at most 60 at
  ``u_merge.taken_data[149]/CLK``, 3 of 11,477 clock pins over, in both
  modes. The leaf net ``clknet_leaf_128_clk_regs`` drives two return
  registers 132 um apart (``taken_data[149]`` of tile 1 and
  ``taken_data[330]`` of tile 3; 142.6 um half perimeter); the clock tree
  stage built it so (the same net in ``5_cts.odb``).
- electrical: ``scan_enable_buffer_74/A`` at 0.3236 ns (SS), 0.3227 (TT),
  0.3242 (FF) against 0.32, in both modes, one pin.

On the same folder, ``--only layout -j 6``: placement, grid, macros,
power, routing and IR passed (antenna not applicable); the power figure,
79.585 mW, and the IR drop are estimates, since the tiles' and the SRAMs'
power is only what their views state. ``--only logic -j 4``: structure,
crossings and rtl passed; size and equiv failed at first because the
folder lacked the synthesized netlist, and passed (size 2 of 2, equiv 6 of
6) once A's ``1_synth.v`` was copied in and they were run again with
``--only size,equiv``. ``--only decks -j 8``: drc and lvs passed (the
deck ran on 287 of the die's 1,435 windows; LVS traces metal and vias to
the cells' pins, the kit having no LVS deck). Not run on A-eco: the
function group (passed in CI on this RTL), gatesim, rebuilt, levels,
goals, faults and record, and no whole run.

So the flow closes this build of the top's setup and hold after the ECO, but not with a
small ECO: 3,960 hold buffers at the 16 ps margin, against 2,391 in the
clean checkout of release 1.0, on a finish stage that read hold TNS
-647.5 ps at FF. How much of that the clock's spread on routes makes was
not separated.

The finished top of build A before the ECO (``fqu_top_release-1.0.1-attempt.png``,
written by the finish stage): the eight tiles in two rows, the band between
them with the SRAMs and the merge.

Still open
----------

- Release 1.0.1 is not made: the current commit's ECO was run by hand on
  one copy of a finish database, not by ``make`` from an empty folder, and
  no second build has reached the ECO; the top's full sign-off, the own
  checks, the floorplan checks and the hand-off were not run on it.
- Sign-off's clocks and electrical checks on A-eco: one clock leaf whose
  two registers lie 132 um apart (clock slew 142.69 ps at TT), and one
  scan enable buffer input 4 ps over the slew limit.
- The clock tree's spread on routes (above): the cause is placed in the
  tree's long upper nets and the estimate it is balanced on; none of the
  trials closes it alone.
- Checksums of routed databases part while their DEF stays equal; step-wise
  comparison of builds needs the DEF, which the flow writes only at the
  finish stage and the ECO.
- The tile's power figure moved by 0.07% between release 1.0's record and
  this run with equal timing figures; not explained.
