The top's clock after routing
=============================

The first top of run ``release-1.0-attempt`` (commit 7aad90f) left the
clock tree stage with the port registers within -10.6 to +8.5 ps of the
band's mean at SS. Its route stage's report after the first global route
(``6_route_paths_routed.rpt``) put them at -71.2 to +80.5 ps, the band's
mean 95 ps later, and the worst hold at FF at -127.7 ps::

    2   74.8   13.1   21.2  456.9 ^ clkbuf_0_u_merge.g_store[0].g_slot[10].u_gate.u_icg_copy13_clock/Y (BUFx12_ASAP7_75t_L)
    2    4.4   19.5  151.0  607.9 ^ clkbuf_1_0__f_u_merge.g_store[0].g_slot[10].u_gate.u_icg_copy13_clock/Y (BUFx12_ASAP7_75t_L)
                19.6    1.5  609.3 ^ u_merge.g_store[0].g_slot[10].data[54]/CLK (SDFHx1_ASAP7_75t_L)
    ...
                            -127.7   slack (VIOLATED)

A gate copy's root net with two loads carried 74.8 fF, and its wire took
151 ps at FF. Run ``top-closure`` had shown the same at global routing
(hold -73.7 ps at FF on 2,229 endpoints).

Probes
------

We took that run's clock tree database (``5_cts.odb``) through four
sessions of our own, on the route stage's settings, without repair. The
last one routed it in detail (17 minutes on twelve threads) and extracted
it with the platform's rules.

.. list-table:: Clock at SS on one clock tree, by estimate
   :header-rows: 1

   * - Estimate
     - Band registers' mean (ps)
     - Port registers from the mean (ps)
     - Tile clock pins (ps)
     - Clock wire (fF, 7,276 nets)
     - Largest clock net (fF)
   * - placement, clock wires at M5 values (the tree stage's)
     - 593.5
     - -10.6 to +8.5
     - 334.3 to 360.0
     - not measured
     - not measured
   * - placement, the platform's clock wire value
     - 665.5
     - -21.4 to +31.0
     - 374.4 to 429.0
     - 8,830
     - 25.2
   * - global route, the platform's layer values
     - 654.1
     - -58.4 to +107.8
     - 337.9 to 406.7
     - not measured
     - not measured
   * - global route, fitted layer values
     - 688.9
     - -71.2 to +80.5
     - 356.3 to 466.3
     - 11,766
     - 72.0
   * - global route with clock nets on M2 to M7, fitted values
     - 679.7
     - -43.1 to +67.3
     - 385.4 to 516.6
     - not measured
     - 75.4 (a net below another gate copy)
   * - detailed route, extracted
     - 646.4
     - -73.3 to +71.7
     - 325.3 to 411.4
     - 10,857
     - 45.5

Setup WNS at SS on the same database: -7.3 ps at the tree stage's
estimate, -209.2 ps at global route (fitted values), -104.7 ps extracted
(the scan output paths of the old chain order among them). Hold WNS at FF:
+2.7 ps, -127.7 ps and -91.6 ps.

Diagnosis
---------

- The spread is real. Global routing and extraction agree on the port
  registers' spread (about 150 ps at SS) where the tree stage saw 19 ps.
  Detailed routing follows the global routes, and the gate copies' root
  nets inside the merge keep two to three times the wire of their
  placement estimate (45.5 fF extracted, 72.0 fF estimated on global
  routes, at most 25 fF for any clock net at placement).
- The tree stage balanced the band against straight wires at M5's
  values. Global routing and extraction give the clock nets 33% and 23%
  more capacitance than the placement estimate, part of it because that
  estimate takes 0.145 fF/um for clock wire where the fitted layer values
  are 0.18 to 0.20. The rest is detours on short nets inside the merge,
  where the slot registers, their gate copies and the ret_data repeaters
  crowd M2 to M5, and where the extra rounds that remove overflow reroute
  nets the long way.
- Opening M2 and M3 to the clock nets did not help: the gate copies' roots
  kept their wire, and the tile trunk became slower.
- The estimate on global routes is the closer one. It reads the mean
  42 ps late and the spread about right; the tree stage's reads the mean
  53 ps early and the spread a seventh of what it is.
- Rebalancing the tile trunk on global routes (tried in commit 7aad90f)
  moves only the tiles against the band, not the registers within it, and
  was taken out again.

Placement density
-----------------

We placed the second top's netlist (commit 0d7deee) again at a global
placement density of 0.45 in place of 0.60, built its clock tree with the
same stage and routed it globally, in a scratch folder on eight threads.

.. list-table:: Second top, by placement density
   :header-rows: 1

   * - Density
     - Placement WNS at SS (ps)
     - Gate copies
     - Clock tree WNS at SS / hold at FF (ps)
     - Global routing
     - Largest clock net at global route (fF)
     - Port registers at global route, SS (ps)
     - WNS at SS / hold at FF at global route (ps)
   * - 0.60 (``release-1.0-attempt``)
     - -2.0
     - 1,525
     - -1.5 / -11.0
     - overflow left after more than 35 extra rounds, stopped
     - not reached
     - not reached
     - not reached
   * - 0.45
     - +4.5
     - 1,296
     - -13.2 / +5.0
     - 2 minutes, 10 extra rounds, overflow 0
     - 39.7 (the tile trunk), no gate copy's net over 31
     - -77.0 to +42.1
     - -74.5 / -47.1

At 0.45 the detours are gone and global routing converges. The worst hold
at FF at global route is -47.1 ps, against -127.7 ps on the first top at
0.60, whose worst setup paths were the old chain order's scan outputs. The port registers still spread over 119 ps at global route, against
19 ps at the tree stage (-24.7 to +13.3 ps), so the tree's balance on
placement estimates stays the cause of the spread. Commit of this record
sets the density to 0.45 in the top's placement stage.

Trim on global routes
---------------------

Trial ``top-trim`` (scratch folder, on the global routes of run
``top-density``, 3 to 6 threads). The 1,181 port registers hang on 170
leaf drivers; inside one leaf they spread by 1.3 ps at most, so the spread
is between leaves. At global route, at SS:

- seven leaves of the free registers' tree near the ingest
  (``clkbuf_leaf_94`` to ``101`` and ``clkbuf_leaf_37`` of ``clk_regs``,
  one to three port registers each) sat at -65.2 to -77.0 ps, already
  -15.5 to -57.9 ps on placement estimates with the route stage's layer
  values;
- the gate copies 23 and 26 of ``u_ingest.g_entry[1]`` sat at +40.7 to
  +42.1 ps, where their twins of ``g_entry[0]`` at the same place sat at
  +7.6 ps. The tree stage's skew trim had put two buffers ahead of the
  first pair and one ahead of the second, on estimates that put the clock
  wires on M5; on global routes the wire from ``clkbuf_leaf_107`` to the
  first trim buffer alone took 58.5 ps.

The fix, in the route stage after the first global route and before
repair: each leaf that clocks port registers is brought within 20 ps of
the registers' mean at SS. An early leaf gets BUFx2 delay buffers (about
18 ps each) ahead of its driver; a late one loses the tree stage's trim
buffer above it. Global routing runs incrementally around each round, and
the leaves are measured again on the new routes.

.. list-table:: Trial ``top-trim``, same database before and after the trim (global routes)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Port registers, SS (ps from the mean)
     - -77.0 to +42.1
     - -17.9 to +18.1
   * - Port registers, FF (ps from the mean)
     - -60.7 to +31.1
     - -24.6 to +16.6
   * - Registers' mean, SS / FF (ps)
     - 666.4 / 424.0
     - 670.6 / 426.8
   * - WNS at SS / hold at FF (ps), before repair
     - -74.5 / -47.1
     - -75.4 / -49.6
   * - Buffers
     - 
     - 25 added, 8 removed, 2 rounds, 47 s

Run ``release-1.0``, top
------------------------

The top of the release attempt of this record, on the tile of run
``release-1.0-attempt`` (unchanged) and placement at a density of 0.45,
with the trim in the route stage at 12 threads. Four starts:

1. Commit 6ab0e77 (trim by delay buffers and trim buffer removal): the
   stage ran to the end of detailed routing, but its script was edited
   while it ran; the interpreter read the changed file at the end and
   stopped on a broken command, and make deleted the routed database. At
   global route the trim had left two pairs of ingest gate copies
   (``u_ingest.g_entry[1]`` copies 23 and 26) at +37.1 ps at SS and
   +43.7 ps at FF, with no trim buffer left above them. Setup was repaired
   to +2.9 ps at global route (5 ps margin).
2. Commit 09773e1 (late gates with no trim buffer take the clock from one
   level up): stopped by hand in its first minute, to move the trim into
   a file that the ECO shares.
3. Commit 2ec4fd2 (the shared file): the new buffer and net of the re-tap
   were made by database edits; the next insert_buffer stopped the stage
   with EST-0104 (inconsistent parasitics state).
4. Commit 307d9db, with the re-tap by ``insert_buffer
   -load_pins_on_diff_nets``: the trim ran five rounds (5 tree-stage trim
   buffers removed, one tap buffer for the two pairs of gates, 28 delay
   buffers).

.. list-table:: Fourth start, port registers against the registers' mean (global routes)
   :header-rows: 1

   * - Point of the route stage
     - SS (ps)
     - FF (ps)
   * - First global route
     - -60.0 to +40.8
     - -45.7 to +29.8
   * - After the trim
     - -17.5 to +16.8
     - -15.8 to +17.0
   * - After repair, before detailed routing
     - -17.3 to +16.7
     - -15.0 to +13.7
   * - Finish stage, on its own extraction
     - -26.0 to +20.3
     - -14.2 to +12.3

After repair at global route: worst hold at FF in the core clock +9.3 ps;
worst setup at SS -55.4 ps, on clock gating checks (ENA of the merge's
gate copies); 16 pins over the slew limit. Detailed routing ended with 0
router violations and global routing with overflow 0. The finish stage's
extraction reads setup -57.1 ps at SS and hold -1.2 ps at SS and -6.1 ps
at FF, before the ECO. The band registers' mean is 606.6 ps at SS on the
extraction against 651.6 ps on global routes, and the tiles' clock pins
lead the band by 10.2 ps at SS less than their insertion delay.

On the extracted wires the port registers lie within 26.0 ps of the mean
at SS and 14.2 ps at FF, where the limit is 47.15 ps; before the trim they
were spread over 100.8 ps at SS on global routes. This is the flow's own
figure; the sign-off command's check of the clocks had not run on this
database when this record was written.

Not fixed
---------

The tree is still balanced on placement estimates; the trim on global
routes corrects the port registers' leaves only. The rest of the band
keeps the spread that global routing shows, which hold repair meets with
buffers. The ECO trims once more on the extracted wires where a leaf is
beyond 25 ps.
