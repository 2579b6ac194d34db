Pontypool-FQU integration notes
===============================

Pontypool-FQU is a hard macro, ``fqu_top``, placed 96 times on the chip, once
per texture unit. It contains eight ``fqu_tile`` partitions, six SRAM macros
and the top's own logic, and runs its core clock at 943 ps (1.06 GHz) at SS,
0.63 V, 100 C. Its request and response ports face the sampler front end on
the south edge, and its APB and scan ports sit on the west edge. Ports,
records and registers are defined in :doc:`interface`, and the floorplan and
clocking in :doc:`plan`.

The figures below come from run ``release-1.0-repair`` (commit 7723428),
release 1.0: one ``make signoff SIGNOFF_RELEASE=1`` ran the recorded and
release sign-off runs of both levels, the own checks, the floorplan checks
and the hand-off views, on the build folder that run ``release-1.0-clean``
had built from empty (commit 2e04fc7); ``make`` reran only the stages whose
inputs had changed since, the top's routing repair among them. They are
taken on the top's database after the ECO (``8_eco``), unless a table names
another run.

Both levels are signed off: SIGNOFF PASS for ``fqu_tile`` (recorded and
release runs) and for ``fqu_top`` (recorded and release runs).

Deliverables
------------

``make handoff`` writes every file under ``build/handoff/``, one folder a
level, with ``manifest.json`` naming each file, its SHA-256, the commit and
whether the tree was dirty, the run, and the database it came from. The chip
team needs only the ``fqu_top`` folder. The ``fqu_tile`` folder holds the
same set for the partition.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fqu_top.gds``
     - layout of the database after the ECO, with the tile's layout merged
       and the SRAMs as empty cells
   * - ``fqu_top.lef``
     - abstract: outline, signal pins, obstructions on M1 to M7, supply pins
       on M8 and M9
   * - ``fqu_top_CORNER_MODE.lib``
     - timing view at ``ss``, ``tt`` and ``ff``, in modes ``func`` and
       ``shift``
   * - ``fqu_top.v``
     - final netlist, without fill and tap cells
   * - ``fqu_top.spef``
     - extracted parasitics, which stand for every corner because the kit
       has one set of extraction rules
   * - ``constraints/*.sdc``
     - the SDC of each mode (``func.sdc`` or ``shift.sdc``, each with
       ``scan.sdc``)
   * - ``reports/pins.tsv``, ``reports/supply_pins.tsv``
     - every pin and supply strap with layer, side and position
   * - ``reports/clocks_CORNER_MODE.rpt``
     - clock arrival at the registers and macro clock pins
   * - ``checks.rpt``, ``reports/check_CORNER_MODE.tsv``
     - each timing view timed against the database at a sample of ports

The SDC sources ``/opt/signoff/sdc.tcl`` of the sign-off installation for
``at_mean_arrival``, which sets every port budget against the mean clock
arrival at the registers. A chip flow without it must give those budgets
against the latency in the clock table below.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 346.14 x 399.60 um (138,318 um2), origin at the lower left corner
   * - Signal pins
     - 656 on the south edge (M5), 96 on the west edge (M4)
   * - Blocked layers
     - M1 to M7 over (0, 0) to (345.06, 398.54) um
   * - Open layers
     - M8 and M9 between the supply straps
   * - Supply pins
     - ``VDD`` and ``VSS`` straps on M8 (horizontal) and M9 (vertical)

The outline, pins, supply straps and blocked area were read from the
hand-off abstract of run ``release-1.0-repair`` (``fqu_top.lef``).

The macro must be placed with its south edge against the sampler front end,
so only R0 and MY are allowed. MX and R180 turn the sampler pins to the
north edge. We recommend R0 for every copy, for the reasons below.

The pins lie on the macro's own tracks, M5 at x = 0.012 + 0.048 n um and M4
at y = 0.012 + 0.048 n um from the origin, which are the platform's track
offsets. An R0 origin must therefore sit on a multiple of 0.048 um of the
chip's track grid in both directions.

The supply straps repeat every 8.0 um in both directions. In R0, ``VDD``
lies 7.08 um and ``VSS`` 3.08 um past each multiple of 8 um from the origin.
A chip mesh that continues over several copies therefore needs their origins
to differ by multiples of 8 um, and with the track rule by multiples of
24 um, in x and in y.

MY reverses the south edge pin order and moves the APB and scan pins to the
east edge. Because the width of 346.14 um is no multiple of either pitch, it
also puts the south pins at x = 0.048 n um and the ``VDD`` and ``VSS`` M9
straps 3.06 and 7.06 um past each multiple of 8 um, so the rails nearly
trade places. An MY copy therefore cannot share the track and mesh phase of
the R0 copies.

The chip should keep a placement halo of 1.08 um (four rows) on every side,
as the macro does around its own SRAMs. The macro's cells stop 1.08 um
inside its outline as well. The chip must route nothing over the macro on
M1 to M7. Routes on M8 and M9 over the macro can use the 2.4 um gaps
between the straps.

Pins
----

Every signal pin is 0.024 x 0.240 um and touches the outline. The full list
is ``reports/pins.tsv``. The order follows :doc:`interface`, section Pin
order. The positions below are those of the ECO database of run
``release-1.0-repair``.

.. list-table:: South edge, M5, west to east
   :header-rows: 1

   * - Pins
     - Dir
     - x of first and last pin (um)
     - Mean pitch (um)
   * - ``req_data[0]`` to ``req_data[255]``
     - in
     - 45.468 to 125.724
     - 0.315
   * - ``req_valid``
     - in
     - 126.204
     -
   * - ``req_lane_mask[0]`` to ``[3]``
     - in
     - 126.828 to 128.796
     - 0.656
   * - ``req_tex[0]`` to ``[3]``
     - in
     - 129.468 to 131.436
     - 0.656
   * - ``req_gran[0]``, ``[1]``
     - in
     - 132.108, 132.732
     -
   * - ``req_ready``
     - out
     - 133.404
     -
   * - ``rst_n``
     - in
     - 134.076
     -
   * - ``clk``
     - in
     - 134.700
     -
   * - ``resp_ready``
     - in
     - 135.372
     -
   * - ``resp_valid``
     - out
     - 136.044
     -
   * - ``resp_data[0]`` to ``resp_data[127]``
     - out
     - 136.668 to 219.948
     - 0.656
   * - ``req_data[256]`` to ``req_data[511]``
     - in
     - 220.428 to 300.684
     - 0.315

.. list-table:: West edge, M4, south to north
   :header-rows: 1

   * - Pins
     - Dir
     - y of first and last pin (um)
     - Mean pitch (um)
   * - ``apb_rst_n``
     - in
     - 161.340
     -
   * - ``apb_clk``
     - in
     - 162.156
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 162.924 to 164.556
     - 0.816
   * - ``apb_paddr[0]`` to ``[7]``
     - in
     - 165.372 to 171.036
     - 0.809
   * - ``apb_pwdata[0]`` to ``[31]``
     - in
     - 171.852 to 196.956
     - 0.810
   * - ``apb_prdata[0]`` to ``[31]``
     - out
     - 197.772 to 222.876
     - 0.810
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 223.692, 224.508
     -
   * - ``scan_en``
     - in
     - 225.324
     -
   * - ``scan_in[0]`` to ``[7]``
     - in
     - 226.140 to 231.804
     - 0.809
   * - ``scan_out[0]`` to ``[7]``
     - out
     - 232.620 to 238.284
     - 0.809

Power
-----

The macro has one supply, ``VDD`` and ``VSS``. Its own grid runs from M1
and M2 rails through M5, M6 and M7 straps to an M8 and M9 mesh over the
whole outline, which carries the current and holds the supply pins. The
tiles join it on their M6 pins from the M7 straps.

.. list-table:: Supply pins (R0, from the origin)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M8, horizontal
     - 49
     - 1.6
     - y = 7.08 + 8 k
     - x 2.82 to 343.88
   * - ``VSS``
     - M8, horizontal
     - 50
     - 1.6
     - y = 3.08 + 8 k
     - x 2.28 to 339.88
   * - ``VDD``
     - M9, vertical
     - 43
     - 1.6
     - x = 7.08 + 8 k
     - y 1.07 to 398.53
   * - ``VSS``
     - M9, vertical
     - 43
     - 1.6
     - x = 3.08 + 8 k
     - y 1.07 to 398.53

The straps above are those of the ECO database of run ``release-1.0-repair``.
The chip joins the macro on its M9 straps, from bumps over them or from its
own M9 straps continuing the pattern past the outline. The straps end inside
the outline, so the chip cannot abut them at the edge.

The specification allows 3% static drop per rail, split as 0.5% inside a
tile and 2.5% in the top. The top's figures below are from its recorded
sign-off run in build P2 of run ``top-east-pair``, on the database after
the ECO, with each rail fed from bumps at a 50 um pitch, on a grid centred
on the die with the VSS bumps offset by 25 um in x and y, each a 16 um pad
feeding its rail's M9 straps at points 2 um apart, as the plan states. The
worst drop on both rails lies at the response buffer's
``u_resp_buffer.u_rf_hi.u_macro``. The straps that this feed assumes are
those of P2's database; the table of M9 straps above is from release 1.0
and was not read again.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Top (budget 2.5%)
     - Tile (budget 0.5%)
     - Sum
     - Left of 3% for the chip's feed
   * - ``VDD``
     - 1.46% (10.2 mV)
     - 0.13% (0.94 mV)
     - 1.59%
     - 1.41%
   * - ``VSS``
     - 1.82% (12.8 mV)
     - 0.17% (1.17 mV)
     - 1.99%
     - 1.01%

The tile's figures are from its recorded sign-off run of build L2 of run
``level-log2``, which the top's run reads. Sign-off took each
``fakeram7_64x256`` at 9.0 mW, each ``fakeregfile_128x64`` at 8.8 mW and
each tile at 5.64 mW, from its power analysis of the workload run. The
SRAMs have typical-only models, so the top's figures and the sums are
estimates. The sum counts the worst drops of both levels together,
although they lie in different places. In build P1, whose register files
were crossed by one M5 strap of each net, the top read 2.94% on VSS and
the run failed; P2's register files have M5 straps of their own every
1.08 um.

The macro draws 119.5 mW on the workload run (``test=workload``, TT,
functional mode) in the top's recorded sign-off run of
``release-1.0-repair``, on the database after the ECO. This includes
98.6 mW in the tiles and SRAMs, 11.3 mW in the top's clock network and
0.88 mW of the top's leakage. Each tile draws 5.62 mW in its own sign-off
run. It is an estimate, because the SRAMs have typical-only models. The 96
copies draw about 11.5 W on this workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Sinks
   * - ``clk``
     - 943 ps
     - 10 ns
     - 10,591 top registers, eight tiles, six SRAMs
   * - ``apb_clk``
     - 5 ns
     - 10 ns
     - 86 registers

The clocks are asynchronous to each other. Each has its own tree inside the
macro, so the chip delivers each to its pin without balancing it to the
other. The sink counts are those of sign-off in run ``release-1.0-repair``.

.. list-table:: Insertion delay from the clock pin, rising edge (ps), hand-off views of run ``release-1.0-repair``
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk``, top registers, min / mean / max
     - 507.1 / 564.4 / 667.5
     - 383.2 / 433.4 / 523.0
     - 313.0 / 358.4 / 440.5
   * - ``clk``, tile clock pins
     - 276.1 to 380.2
     - 212.8 to 307.0
     - 177.0 to 263.3
   * - ``clk``, inside a tile, min / mean / max
     - 196.6 / 229.6 / 272.1
     - 148.4 / 172.8 / 203.6
     - 120.8 / 140.3 / 164.1
   * - ``clk``, SRAM clock pins
     - 470.9 to 554.5
     - 355.0 to 426.4
     - 288.9 to 352.6
   * - ``apb_clk``, registers, min / mean / max
     - 60.3 / 64.3 / 69.1
     - 45.6 / 48.8 / 52.8
     - 36.9 / 40.0 / 43.6

The latencies are those that the timing views carry, from the database with
its parasitics, without derates and without a driver on the clock pin
(reports ``clocks_CORNER_MODE.rpt``; shift mode gives the same figures). Min
and max are the early and late arrivals. A tile's registers see the sum of
its pin latency and its inner delay, 472.7 to 652.3 ps at SS. Sign-off of
the same database, with 5% derates and a BUFx2 on the clock pin, puts the
mean of the top's ``clk`` registers at 605.1 ps (SS), 458.1 ps (TT) and
374.5 ps (FF).

The port budgets count from the mean arrival at the registers, so the chip
must clock the sampler's registers that face the macro at that mean. Every
difference between the two comes out of the budgets. Sign-off requires the
registers on port paths to lie within 5% of the period (47.15 ps) of the
mean. The flow's report after the ECO (run ``release-1.0-clean``, the same
database) puts the 1,181 port registers between -23.1 and +11.6 ps of it at
SS and between -19.1 and +9.3 ps at FF, and sign-off's clocks check of run
``release-1.0-repair`` passes with a port skew of 25.4 ps.

The views give the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``apb_clk``. The timer adds them
only to a propagated clock, so the chip must time the macro with propagated
clocks. On ``clk`` the views of run ``release-1.0-repair`` give 470.9 /
667.5 ps (SS), 355.0 / 523.0 ps (TT) and 288.9 / 440.5 ps (FF): the maximum
is the latest register at every corner, and the minimum the earliest SRAM
clock pin, not the earliest tile clock pin.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized and
stretched inside, as :doc:`interface`, section Clocks and resets, states.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - In reset from
     - Out of reset
   * - ``rst_n``
     - 2 ``clk`` periods (1.886 ns)
     - fifth ``clk`` edge after the fall
     - 20 to 22 ``clk`` cycles after the rise
   * - ``apb_rst_n``
     - 2 ``apb_clk`` periods (10 ns)
     - third ``apb_clk`` edge after the fall
     - 18 to 20 ``apb_clk`` cycles after the rise

``clk`` must run while ``rst_n`` is low, and ``apb_clk`` while
``apb_rst_n`` is low, since the synchronizers take the reset on clock edges.
Either clock may stop while its reset is high, ``apb_clk`` only between
accesses. A descriptor access waits for ``clk``. Either reset may be asserted
alone, and the other domain keeps working.

The APB master must not start an access until 20 ``apb_clk`` cycles after
``apb_rst_n`` rises. An access whose setup phase comes while the APB logic is
still in reset is never answered, and the bus then hangs until the next APB
reset.

The sampler front end must be reset by the same ``rst_n`` as the macro.
Across a core reset the macro drops every accepted and partial wave, so the
sampler must also drop its outstanding waves and restart with beat 0 of a new
wave. A beat or record transferred before ``req_ready`` and ``resp_valid``
fall belongs to a discarded wave. The macro's first accepted beat after the
reset is beat 0. The descriptor table is cleared, so the descriptors must be
written again over APB once ``STATUS.CORE_RESET`` reads 0.

Port timing
-----------

The macro was closed against the budgets below, which the SDC sets against
the mean clock arrival at its registers, with 28 ps setup and 8 ps hold
uncertainty, 5% derates, a BUFx2 driving every input and 5 fF on every
output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, inputs
     - Outside, outputs
   * - ``req_*``, ``resp_ready``, ``req_ready``, ``resp_*``
     - ``clk``
     - 380 ps max, 0 min
     - 425 ps max, 0 min
   * - ``apb_p*``
     - ``apb_clk``
     - 2.5 ns max, 0 min
     - 2.5 ns max, 0 min
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - 40% of the period
     - 40% of the period
   * - ``rst_n``, ``apb_rst_n``
     - none
     - 943 ps to the synchronizer
     -

The budgets assume a sampler that launches each request from a register on
the mean clock arrival, with its clock-to-output and wire inside 380 ps, and
captures each response in a register on that arrival, with wire and setup
inside 425 ps. A minimum of 0 means the sampler's own registers must hold
for their hold time past that arrival, with the macro's minimum
clock-to-output below.

.. list-table:: Worst slack at the ports under the budgets, functional mode, hand-off sessions of run ``release-1.0-repair`` (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``req_valid``
     - 14.0
     - 146.3
     - 183.2
     - 117.2
   * - ``req_data``
     - 102.4
     - 24.0
     - 298.6
     - 13.6
   * - ``req_lane_mask``
     - 147.4
     - 114.2
     - 305.7
     - 79.4
   * - ``req_tex``
     - 181.9
     - 71.2
     - 312.5
     - 56.5
   * - ``req_gran``
     - 213.1
     - 62.4
     - 339.1
     - 49.7
   * - ``resp_ready``
     - 32.4
     - 146.8
     - 184.2
     - 82.8
   * - ``req_ready``
     - 114.8
     - 278.2
     - 254.0
     - 165.1
   * - ``resp_valid``
     - 91.6
     - 240.5
     - 254.5
     - 136.4
   * - ``resp_data``
     - 91.1
     - 200.6
     - 237.9
     - 106.3
   * - ``apb_p* inputs``
     - 1614.1
     - 42.1
     - 2011.0
     - 16.0
   * - ``apb_p* outputs``
     - 2268.9
     - 97.5
     - 2364.4
     - 46.3
   * - ``scan_in``
     - 226.1
     - 49.2
     - 350.6
     - 19.2
   * - ``scan_out``
     - 291.8
     - 112.2
     - 421.1
     - 54.9

These slacks are the database's own under sign-off's conditions (port
drivers and derates given back after the view was written), for the worst
setup and the worst hold port of each group (reports
``sample_CORNER_MODE.tsv``). They equal sign-off's figures on the ports
compared: ``req_valid`` setup 14.0 ps and ``req_data`` hold 24.0 ps at SS,
``req_data`` hold 13.6 ps at FF.

Sign-off of ``release-1.0-repair`` reports every endpoint with its worst
path. At the output ports this gives the full figure, and for an input port
only the endpoints where a path from that port is the worst, so an input's
own worst slack can be lower.

.. list-table:: Sign-off's worst slack at the ports, run ``release-1.0-repair``, functional mode (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``req_valid``
     - 14.0
     - not reported
     - 183.2
     - not reported
   * - ``req_data``
     - 102.4
     - 24.0
     - 298.6
     - 13.6
   * - ``req_lane_mask``
     - 147.4
     - 110.1
     - 305.7
     - 79.4
   * - ``req_tex``
     - 181.9
     - 71.2
     - 312.5
     - 56.4
   * - ``req_gran``
     - 213.1
     - 62.4
     - 339.1
     - 49.7
   * - ``resp_ready``
     - 32.4
     - not reported
     - 184.2
     - not reported
   * - ``req_ready``
     - 114.8
     - 278.2
     - 254.0
     - 165.1
   * - ``resp_valid``
     - 91.6
     - 240.5
     - 254.5
     - 136.4
   * - ``resp_data``
     - 91.1
     - 200.6
     - 237.9
     - 106.3
   * - ``apb_p*`` inputs
     - 1614.1
     - 42.1
     - 2011.0
     - 16.0
   * - ``apb_p*`` outputs
     - 2268.9
     - 97.5
     - 2364.4
     - 46.3
   * - ``scan_in``
     - 225.8
     - 49.2
     - 350.6
     - 19.2
   * - ``scan_out``
     - 291.8
     - 112.2
     - 421.2
     - 54.9

A chip budget that takes more of the cycle than ours fits while it stays
inside these slacks at both corners. The first table gives the worst port
of each group at SS and FF; every port's own slack is at least the macro's
worst, +5.8 ps setup at SS and +6.3 ps hold at FF.

.. list-table:: Clock-to-output from the ``clk`` or ``apb_clk`` pin, 5 fF load (ps)
   :header-rows: 1

   * - Port
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``req_ready``
     - 847.1
     - 922.9
     - 535.4
     - 588.4
   * - ``resp_valid``
     - 807.9
     - 945.6
     - 505.1
     - 588.0
   * - ``resp_data``
     - 766.6
     - 941.5
     - 473.5
     - 603.8
   * - ``apb_prdata``
     - 174.6
     - 221.9
     - 96.8
     - 119.8

The minimum is that of the port with the least hold slack, and the maximum
that of the port with the least setup slack, both without derates, in the hand-off sessions of run
``release-1.0-repair`` (reports ``sample_CORNER_func.tsv``).

A chip whose budgets differ beyond these slacks needs the macro closed
again. The budgets stand in ``constraints/fqu_top/func.sdc`` and
``shift.sdc`` (section REQUEST AND RESPONSE PORTS) and, as the
specification's limits, in ``signoff/fqu_top.limits.toml``. Those limits
can only be tightened. A larger outside delay is a change to the SDC and a
rebuild from the floorplan with ``make top``, followed by ``make signoff``
and ``make handoff``. A smaller one changes the specification first.

Timing views
------------

Each view is written from a session with its corner alone and the SDC's
drivers left out. The views hold no derates, because the timer sets them
aside while it writes a view. We time each view in a netlist that holds only
the macro, at the worst setup and the worst hold port of every port group,
from the arrivals and required times found in the database, and compare it
with the database timed without derates and drivers, as the view was
written, and with sign-off's derates and drivers.

.. list-table:: Largest difference of the view's slack, functional mode, positive where the view is optimistic, hand-off views of run ``release-1.0-repair`` (ps)
   :header-rows: 1

   * - Check
     - SS, database
     - SS, derated
     - TT, database
     - TT, derated
     - FF, database
     - FF, derated
   * - Input setup
     - 0.0
     - +110.4
     - 0.0
     - +80.9
     - 0.0
     - +64.4
   * - Input hold
     - 0.0
     - +52.4
     - 0.0
     - +40.7
     - 0.0
     - +34.7
   * - Output setup
     - -9.1
     - +22.2
     - -7.2
     - +17.6
     - +66.8
     - +78.0
   * - Output hold
     - +127.8
     - +132.3
     - +93.7
     - +97.2
     - +5.3
     - +13.5

The views reproduce the database's input checks within 0.01 ps at every
corner, and its output setup at SS and TT within 9.1 ps (reports
``check_CORNER_MODE.rpt`` and ``.tsv``). Three gaps remain, and the chip
must cover them.

- The timer writes one clock-to-output table per output transition, from
  the latest arrival, and uses it for hold as well. In the SS and TT views
  output hold reads up to 127.8 ps (SS, ``resp_valid``) and 93.7 ps (TT)
  optimistic. The FF views are corrected: each table is moved to the
  database's earliest arrival at the SDC's port load of 5 fF (344 tables,
  by 2.8 to 65.3 ps, report ``early_outputs_ff_MODE.rpt``), and output hold
  at FF then reads within 5.3 ps of the database (``resp_valid``). Judge the
  sampler's hold on the FF views, or against the minimum clock-to-output
  above.
- The same correction makes output setup in the FF views up to 66.8 ps
  optimistic (``resp_valid``). Judge setup on the SS views, where the
  macro's outputs have their least slack.
- The views carry no derates. Against the database under sign-off's
  conditions, the view reads input setup up to 110.4 ps optimistic at SS,
  because sign-off derates about 600 ps of clock tree on each side of the
  check by 5% and adds a BUFx2 at the input. The chip's derates on the
  macro's arcs cover only a part of this, so the port budgets must be
  checked with the slacks above, or in flat timing with ``fqu_top.v``,
  ``fqu_tile.v`` and the parasitics of both levels.

The top's own flow reads the tile through the tile's views, and from run
``release-1.0-clean`` on the tile's fast (FF) view carries the early
clock-to-output. Its tables are moved earlier by the difference between the
database's earliest arrival and the view's value at the SDC's port load of
5 fF, output by output and transition by transition. That moves 214 tables
by 11.5 to 19.5 ps (``build/fqu_tile/views_ff.rpt``), so the top's repair
and sign-off time the hold of the tiles' return data at FF from its early
arrival. The slow
and typical views keep the late tables, which serve setup, and setup read
through the fast view is up to 19.5 ps optimistic where the top has about
180 ps of slack. The macro's hand-off views under ``build/handoff`` carry
the same correction in their FF views, from run ``release-1.0-repair`` on.

Flat timing of the ECO netlists of both levels with their own parasitics,
which does not rest on the tile's views, passes in both modes in run
``release-1.0-repair``. In functional mode it reads +5.8 ps setup and
+24.4 ps hold at SS and +4.8 ps hold at FF, and in shift mode +174.4 ps
setup and +34.3 ps hold at SS and +11.2 ps hold at FF. Sign-off through the
views reads the same setup at SS and +6.3 ps hold at FF.

The ``shift`` views are written with ``scan_en`` free, because a clock gate
whose SE is held at 1 passes no rising edge in the timer, which would leave
most registers untimed. They hold the functional arcs as well as the scan
arcs, and their comparison is with ``scan_en`` free too, not with sign-off's
shift mode.

Test
----

Scan is full, with every flip-flop on a chain. The chains invert at every
flip-flop, because the scan flip-flop has only an inverting output.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Contents, from ``scan_in`` to ``scan_out``
   * - 0 to 3
     - ``clk``
     - 15,064
     - tile chain 0 to 3 of ``u_tile_0`` to ``u_tile_3`` and then of
       ``u_tile_7`` to ``u_tile_4``, 1,883 each
   * - 4, 5, 6
     - ``clk``
     - 3,530, 3,530, 3,531
     - the top's ``clk`` registers
   * - 7
     - ``apb_clk``
     - 86
     - the top's ``apb_clk`` registers

Counts are those stitched in run ``release-1.0-clean``, from the clock tree
stage reports of both levels, and the order is that of the RTL from which
this run was built. The scan shift simulation of run ``release-1.0-repair``
on the netlists after the ECO shifted every chain end to end with these
lengths (18 checks passed). A load of the longest
chain takes 15,064 shift cycles, 150.6 us at 10 ns.

The chip's test controller must drive the following.

- ``scan_en`` at 1 for shift and at 0 for capture and in functional mode.
  It also opens every clock gate through the gates' test enable.
- ``clk`` and ``apb_clk`` at 10 ns during shift. Chains 0 to 6 shift on
  ``clk`` and chain 7 on ``apb_clk``.
- ``scan_in[7:0]`` within 40% of the period (4 ns) after the mean clock
  arrival at the registers, and ``scan_out[7:0]`` sampled as the budgets in
  the port table allow.
- ``rst_n`` and ``apb_rst_n`` high. The shift simulation held them high and
  drove both clocks from one source. Shifting with either reset low, or with
  the clocks apart, was not simulated.

``scan_en`` is held constant in both SDC modes, so its own network is not
timed by sign-off. We measured it in the shift sessions of the hand-off of
run ``release-1.0-repair``, with the SDC's driver and derates.

.. list-table:: Latest arrival of ``scan_en`` after its pin (ps)
   :header-rows: 1

   * - Sink
     - SS
     - TT
     - FF
   * - farthest scan flip-flop of the top (``u_merge.g_store[0].g_slot[8].data[20]``)
     - 4,541
     - 3,362
     - 2,810
   * - farthest tile pin (``u_tile_3/scan_en``)
     - 3,582
     - 2,665
     - 2,237
   * - from a tile's pin to its farthest scan flip-flop (``u_ctx_rf.entry_word[1824]``)
     - 1,751
     - 1,340
     - 1,114

The farthest flip-flop in a tile therefore sees ``scan_en`` about 5.3 ns
after the pin at SS. The controller must change ``scan_en`` only with the
clocks stopped and leave a full shift period of 10 ns before the next edge.
Capture at the functional clock right after ``scan_en`` falls is not
possible, and no capture mode is constrained.

Not checked
-----------

- These views and figures come from release 1.0's single build. A second
  build of its commit from an empty folder parted from it at placement and
  did not close the top (README, release status), so the views describe
  that one layout and are not what a rebuild of the commit gives.
- The tile's flow views (``build/fqu_tile/views``, which the top's flow and
  sign-off read) were written with the LVT Liberty alone, while the tile's
  ECO leaves three cells in RVT. Two of them lie on the path from the
  tile's ``rst_n`` to ``g_lane_pipe[0].u_raster.rst_n``, so these views
  have no timing arc at ``rst_n`` and neither the top's flow nor its
  sign-off timed the eight paths from the top's reset register into the
  tiles. Flat timing, which reads every flavour, times them with +336.5 ps
  setup at SS and +84.1 ps hold at FF (run record ``release-1.0-repair``).
  The hand-off views read every flavour.
- The router's checker over the whole die finds 452 markers on the tile's
  database and 373 on the top's (run record ``top-rebuild``), among them a
  corner spacing on M3 between ``net9043`` and a clock leaf net at
  (185.53, 165.88) um. None of them is found again when the checker's grid
  is moved by 2 or 4 cells, and sign-off's routing check and DRC reported
  none. They were not compared with the kit's deck. The DRC deck ran on
  280 of the die's 1,400 windows of 10 um.
- The SRAMs have typical-only models, derated by 10% in the SDC, and no
  layout. The GDS keeps them as empty cells, which the chip must fill with
  the SRAM layouts.
- Power and IR drop are estimates (typical-only SRAM models). The top's IR
  figures are from bumps at 50 um (build P2 of run ``top-east-pair``);
  release 1.0's had fed the M9 straps as ideal sources.
- The abstract carries no antenna data for the pins.
- The views carry no derates. Output hold in the SS and TT views and output
  setup in the FF views are optimistic, as shown above. The port
  comparison covers at most two ports of each group.
- ``scan_en`` is not timed by sign-off, the shift views keep ``scan_en``
  free, and no capture mode is constrained. Flat timing was run at SS and
  FF, not at TT.
