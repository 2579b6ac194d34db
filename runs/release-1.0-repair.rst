Run release-1.0-repair
======================

The databases of run ``release-1.0-clean`` (built from an empty build
folder at commit 2e04fc7) were taken on in the same build folder. Every
stage hashes the content of its inputs, so ``make`` reran only what
commits 98cb6f2 and 7723428 changed: the tile's views (byte-identical), the top's new
routing repair session and the top's GDS. ``make signoff SIGNOFF_RELEASE=1
HANDOFF_RUN=release-1.0-repair SIGNOFF_TILE_JOBS=6`` then ran at commit
7723428: the recorded and release sign-off runs of both levels, the own
checks, the floorplan checks and the hand-off views.

Corner spacing on M3
--------------------

Sign-off's routing check of ``release-1.0-clean`` read::

    Corner Spacing/M3: net13816 and net9262 at 187.479 164.058 um

and its DRC found M3.S.6 at the same spot. ``net13816`` joins two ECO hold
buffers (``hold13817/Y`` to ``hold14259/A``); ``net9262`` is a scan enable
branch with 35 pins. In the ECO database:

.. list-table:: Wires at the spot (database units, 1 nm)
   :header-rows: 1

   * - Net
     - M3 stub
     - End
   * - ``net13816``
     - x = 187461, y = 164076 to 164241 (a via from M4 at 164076)
     - lower end at 164076
   * - ``net9262``
     - x = 187497, y = 163575 to 164043 (vias to the pin at 164043)
     - upper end at 164043

The two stubs lie on neighbouring M3 tracks (36 nm apart) and their ends
overlap by none and miss by 33 nm, a corner-to-corner spacing. The router
had reported the database clean after routing every signal net again.

Three repairs were tried on a copy of the database, each in the session
that is now flow/fqu_top/8_eco_repair.tcl:

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Result
   * - ``net13816`` unrouted, ``detailed_route`` with the other wires kept
     - stopped in its first pass on ``u_ingest.entry_data[179]/SE`` (DRT-1231,
       pin without access point), a pin of a net the repair had not
       touched. With that net (``net9328``, a scan enable branch) unrouted
       as well, it stopped on ``u_merge.g_store[1].g_slot[27].data[14]/SE``
       (``net9420``). Stopped by hand in its third try: each try took about
       seven minutes and freed another scan enable net.
   * - the same with ``-no_pin_access`` (the database keeps an access point
       for every pin, from the ECO's route)
     - the guide reader crashed (``GuideProcessor::coverPins``) after
       reporting pins not covered by their guides on other nets.
   * - ``net13816`` drawn again by script
     - its M4 runs on along its own track from x = 187461 to 188001 and
       drops by one via onto its existing M3 stub over the load pin; the
       stub at 187461 and the M2 jog are gone. The pin stacks and their
       patches stay as the router drew them.

The third stands. On M4 the track is free between the two points, and on
M3 the nearest wire end to the new via is 144 nm below it (``_10475_`` at
x = 187965). The session runs the router's checker (``drt::check_drc``) on
a window of 2 um around the new wires and fails if a marker names the
repaired net:

.. list-table:: Router's checker on the window (181.789, 162.076) to (190.001, 166.511) um
   :header-rows: 1

   * - Database
     - Markers naming ``net13816``
     - Other markers
   * - before the repair
     - 1 (the corner spacing with ``net9262``)
     - 1
   * - after the repair
     - 0
     - 1

The other marker is a corner spacing on M3 between ``net9043`` and the
clock leaf net ``clknet_1_0__leaf_u_resp_buffer.u_head_gate.u_icg_copy3_clock``
at (185.53, 165.88) um, two stub ends 36 nm apart on neighbouring tracks.
Neither sign-off's routing check nor its DRC reported it, in this run or
in ``release-1.0-clean``; it is left as drawn and listed as a weakness:
the router's checker reports different spots with different cell grids,
and the DRC deck runs on a sample of the die's windows.

The repair leaves the flow's figures as they were (stage report of the
repair session): setup +5.8 ps at SS, hold +6.3 ps at FF, 51,687 cells,
8,563.1 um2. ``signoff run signoff/fqu_top.toml --only routing`` on the
repaired database, before the full runs::

    PASS  routing      6 of 6 items passed, 406 s

Sign-off
--------

``make signoff`` ran from 07:53 to 11:01 UTC (3 h 8 min; tile runs at 6
jobs, the top's at 8). Every verdict is PASS, and ``signoff/pending`` was
empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``fqu_tile`` recorded
     - SIGNOFF PASS, 27 checks
     - 32 min
   * - ``fqu_tile`` release
     - SIGNOFF PASS, 28 checks
     - 39 min
   * - ``fqu_top`` recorded
     - SIGNOFF PASS, 29 checks (routing 6 of 6, DRC 3 of 3, 0 violations)
     - 58 min
   * - ``fqu_top`` release
     - SIGNOFF PASS, 30 checks
     - 58 min

Top figures (recorded run): setup +5.82 ps at SS, hold +6.27 ps at FF, port
skew 25.4 ps, clock latency 0.605 ns, clock slew 25.9 ps, IR drop 2.317%
(16.2 mV, estimate), power 119.5 mW with the tiles (estimate), DRC 0
violations (163,762 markers in rules that stock blocks break too, 280 of
1,400 windows), mutants 96.7%. Tile: setup +19.6 ps, hold +6.05 ps at FF,
IR 0.145%, 5.62 mW. The figures equal those of ``release-1.0-clean``, and
runs/signoff.csv did not change.

Own checks in the same ``make``: flat timing PASS in all four sessions
(functional SS setup +5.8 / hold +24.4 ps, FF hold +4.8 ps; shift SS
+174.4 / +34.3 ps, FF hold +11.2 ps), reset simulation 94 passed, scan
shift 18 passed, floorplan checks of both levels PASS. The hand-off views
of both levels were built with ``build/handoff/manifest.json`` (run
``release-1.0-repair``, commit 7723428, tree clean); their tables are in
doc/integration.rst. The top's FF views moved 344 clock-to-output tables
by 2.8 to 65.3 ps to the earliest arrival.

Tile views and the RVT cells
----------------------------

The tile's ECO leaves three cells in RVT (``input2992`` and ``hold3452``
on the path from ``rst_n`` to ``g_lane_pipe[0].u_raster.rst_n``, and the
walker register ``g_lane_pipe[0].u_walker.step_v[8]``). The flow's view
sessions (flow/views.tcl) read only the LVT Liberty, so the tile's views
of this build have no timing arc at ``rst_n``: the top's flow and its
sign-off, which times the tile through its views, did not time the eight
paths from the top's reset register into the tiles' ``rst_n``. Flat
timing, which reads every flavour, times them; on this build's netlists
and sign-off parasitics (functional mode):

.. list-table:: Flat timing into ``u_tile_*/g_lane_pipe[0].u_raster.rst_n/D`` (ps)
   :header-rows: 1

   * - Corner
     - Setup, worst tile
     - Hold, worst tile
   * - SS
     - +336.5 (``u_tile_7``)
     - +177.0 (``u_tile_0``)
   * - FF
     - +515.4 (``u_tile_7``)
     - +84.1 (``u_tile_0``)

The hand-off views read every flavour from this run on. The flow's views
are corrected after this run's records; the tile's views then gain the
arcs at ``rst_n``, which makes the top's stages run again in the next
build.
