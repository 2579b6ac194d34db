Third routed top, with the fixes from the second
================================================

``make top`` at commit 39e80de, 14 threads, then the new ECO stage, against the tile of run
``tile-reroute`` (rebuilt on this machine from the same commits, with the
same figures: setup +14.6 ps at SS, hold +4.8 ps at FF, 45,829 cells).

What changed
------------

Each change answers a miss of run ``top-route``.

- ``resp_data`` leaves from a head register behind its own clock gate
  (17ff9c3). The egress multiplexer had cost 82.9 ps of output setup.
- The merge's leader key trees read the pending lanes without this cycle's
  results (372ccb9). The path from ``u_tile_6/ret_valid`` through the slot
  writes had missed setup by 47.8 ps.
- Every sampler port's buffer stands at the foot of the nearest channel
  between the south tiles, with a BUFx4 repeater halfway up, both placed
  before global placement and held there while it runs (a1688e9, dbe35c4).
  The request ports had driven up to 255 um of wire.
- Clock gates are split by a 40 um span as well as by 24 registers, and a
  gate whose loads pass 65 ps at SS is sized up (a1688e9). The clock tree
  is built without non-default rules (39e80de).
- ``apb_paddr[1:0]`` are listed as unread inputs, and the shift-only
  crossing entry is gone (f930296).

Trial placements
----------------

Two placements were judged before the run.

- Port buffers placed after global placement: setup -132.3 ps at SS after
  placement. The path ran from the ``resp_data`` head register to its
  inverter, which the placer had left by the pins, and back up the channel
  to the repeater::

      1   34.5   83.9   55.8  113.9 v place7310/Y (BUFx3_ASAP7_75t_L)
      1   16.7  272.8  264.6  378.6 ^ _50081_/Y (INVx1_ASAP7_75t_L)
      ...
                            -132.3   slack (VIOLATED)

- Port buffers and repeaters placed first and held: setup -10.2 ps at SS,
  on the merge's record loop (``u_merge.merge_store`` to
  ``u_merge.leader_key``).

With double-spaced roots under the 1,364 clock gate copies, global routing
still had overflow after 30 rounds, concentrated east of the merge around
the east SRAM pair (M6 had 459 of 562 overflowing edges in a trial route
of two rounds). That run was stopped and the tree rebuilt without the rule.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Cell area (um2)
   * - placement (``4_place.rpt``)
     - -10.2
     - -20.2
     - not run
     - 37,007
     - 6,554.8
   * - clock tree (``5_cts.rpt``)
     - +2.6
     - 0
     - +1.8
     - 45,558
     - 8,116.3
   * - global route and repair (``6_route.rpt``)
     - -12.3
     - -166.7
     - -2.8
     - 46,009
     - 8,172.6
   * - extracted (``6_final.rpt``)
     - -52.3
     - -1,263.6
     - -13.4
     - 46,009
     - 8,172.6
   * - first ECO, every net rerouted (``8_eco.rpt``)
     - -8.7
     - -8.7
     - -7.8
     - 46,265
     - 8,192.9
   * - ECO (``8_eco.rpt``)
     - +2.8
     - 0
     - -2.5
     - 46,421
     - 8,204.2

After the tree, the clock gates' loads saw at most 32.8 ps of slew at SS
(no gate needed a larger size), the skew trim added 1,513 buffers, and the
1,181 port registers were clocked within -28.6 to +14.0 ps of the
registers' mean at SS and -18.7 to +9.0 ps at FF. Global routing reached
overflow 0 after 21 rounds.

Detailed routing took 17 min 45 s (3 h 18 min of CPU), against 2 h 56 min
for run ``top-route``: without the non-default rules, 25,556 violations
after the first pass fell to 0 after ten passes. Overflow 0, router
violations 0.

Sign-off of the finished top
----------------------------

``signoff run signoff/fqu_top.toml --record -j 8`` on ``6_final`` (31
minutes)::

    SIGNOFF FAIL fqu_top (not signed off): 23 passed; failed: structure, crossings, clocks, levels;
      open: slack, electrical
    fail slew/func/SS: 384 pins over; worst u_merge.g_store[1].g_slot[15].data[93]/D 0.6703 ns (at most 0.32)
    fail setup/func/SS: -0.052287 ns (at least 0), u_merge.merge_store/QN to u_merge.leader_key[1]/D;
      35 of 25302 endpoints miss
    fail hold/func/SS: -0.014711 ns (at least 0), scan_in[4] to u_ingest.entry_data[552]/SI
    fail hold/func/FF: -0.00684 ns (at least 0), u_tile_5/ret_data[15] to
      u_merge.g_store[0].g_slot[29].data[15]/D; 12 of 25297 endpoints miss

Structure, crossings and clocks failed only because their open rows no
longer had anything under them: the unread address bits are listed, the
clock-pin slew and the port registers' skew are within their limits, and
the request ports' slew is gone. Levels failed because the tile's own
sign-off run had not yet been repeated on this machine; it was then run
(``signoff run signoff/fqu_tile.toml --record -j 4``) and gave SIGNOFF
PASS fqu_tile, 26 passed.

The slew misses are the nets from the far tiles' ``ret_data`` pins into the
merge slots. A BUFx5 by tile 7 drives 52 fF of extracted wire to eight
slot registers 125 um away, which global routing had estimated at about
half that load, so the route stage's repair did not see them.

ECO stage
---------

The top now has an ECO stage on the finished database (``8_eco``). It
reads the finish stage's extraction, repairs slew, hold (8 ps margin) and
setup (SLVT swap, capped at a quarter of the cells), legalises, gives the
changed nets new guides, routes again and extracts.

- The first version rerouted only the changed nets. The router stopped
  on ``u_merge.g_store[0].g_slot[17].data[39]/SE``, an untouched pin with
  no access point left (DRT-1231).
- The second rerouted every net. Fill then failed, since the SLVT cells
  need SLVT fill (DPL-0050).
- The third filled with both flavours and finished: setup -8.7 ps at SS,
  hold -10.4 ps at SS and -7.8 ps at FF, router violations 0. Its clock
  nets had been routed again as well, and the port registers' clock moved
  to -65.1 ps of the registers' mean at SS, beyond the 47.15 ps limit.
- The stage now keeps every clock net's wires unless the ECO changed it,
  and repairs hold with 8 ps of margin.

The final ECO inserted 76 buffers on 89 nets over the slew limit and 336
hold buffers, moved 207 cells to SLVT (0.6% of 46,421 cells), and routed
1,874 changed nets and every other signal net again along new guides, with
no router violation left. Its flow report: setup +2.8 ps at SS, hold
-7.8 ps at SS and -2.5 ps at FF.

``signoff run signoff/fqu_top.toml --only timing -j 12`` on ``8_eco``::

    SIGNOFF FAIL fqu_top (not signed off): 5 passed; failed: clocks; open: slack, electrical
    fail slew/func/SS: 83 pins over; worst u_merge.g_store[1].g_slot[9].u_gate.u_icg_copy9/SE 0.4151 ns
    fail hold/func/SS: -0.007752 ns, u_merge.chosen_lanes[10]/QN to record_data[74]/D; 7 of 25297 endpoints miss
    fail hold/func/FF: -0.002512 ns, record_data[127]/QN to u_resp_buffer.u_rf_hi.u_macro/wdata_in[63];
      10 of 25297 endpoints miss
    fail port_skew/func/SS/clk: 0.066093 ns (at most 0.04715), u_ingest.accept_beat[0]/CLK at 0.4954,
      mean 0.5615; 14 of 1186 port registers over

Setup passed in every mode and corner. The port registers' skew passed
before the ECO and fails after it: the band registers' mean clock at SS
moved from 609.8 ps to 561.5 ps, and the cause was not found in this run.
The layout, power, DRC, LVS and function checks were not run again on the
ECO database.

Own checks
----------

- Reset simulation (Icarus, four-state) on ``8_eco.v`` with the tile's
  ``8_eco.v``: 94 passed, 0 failed. Also on ``6_final.v``: 94 passed.
- Scan shift through every chain on ``8_eco.v``: 18 passed, 0 failed
  (tile chains of 1,883 flops, top chains of 15,064 and 86 flops, 70,933
  scan flops in all). Also on ``6_final.v``: 18 passed.
- Flat timing (sta, both netlists with sign-off's parasitics) on
  ``6_final.v`` at SS in functional mode: setup -52.3 ps, hold -15.2 ps,
  FAIL, in line with the top's own misses. On ``8_eco.v`` in functional
  mode: setup -2.9 ps and hold -7.8 ps at SS, setup +183.1 ps and hold
  -2.5 ps at FF, FAIL. Flat timing sees a setup miss of 2.9 ps that the
  top's own timing against the tile's views does not; shift mode was not
  run flat.

- ``make check-top`` on the placed database: every floorplan and target
  item passed (die 346.1 x 399.6 um, 138,318 um2 against at most 140,512;
  channels 8.1 um; pin order; SLVT 0% at placement).

Next
----

- Hold: the ECO's margin of 8 ps was not enough for the rerouted wires;
  repair against the ECO's own extraction in a second round.
- Slew on the scan enable's nets into the merge's clock gate copies.
- Port register skew after the ECO: find what moved the band's clock.
- A full sign-off run on the ECO database.
