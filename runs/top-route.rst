Top routed to GDS and its first full sign-off runs
==================================================

Two routed tops were built, each with a full ``signoff run
signoff/fqu_top.toml`` in both modes.

First routed top
----------------

Flow of commit e3ab8fb, 6 threads, against the tile's views from a routed
tile before its port buffers and ECO; run in a copy of the checkout.

- Clock tree: setup -53.1 ps at SS, hold -2.9 ps at FF, 45,562 cells. Hold
  repair inserted 7,263 buffers, in chains that end on 4,777 scan inputs
  and few others: the scan chains hopped between clock gates' branches.
- Global route: overflow 0 (usage 15.2%). Detailed route: 2 h 57 min
  (15 h of CPU), 23,471 violations after the first pass, 0 after the last.
- After global routing: setup -42.3 ps at SS (``req_valid`` into the
  ingest's clock gates), hold -17.2 ps at FF; 48,420 cells, 7,794.7 um2.
- After extraction: setup -86.6 ps at SS, hold -30.9 ps at FF. Two clock
  nets bore their buffers' names (``clock_delay_band9532``, ``9533``); the
  timer read their inner nodes as pins (STA-1652) and left them without
  parasitics, so the band's clock read 58 ps early.

Its sign-off run (34.5 minutes, ``-j 4``; no lock comparison in the copy)::

    SIGNOFF FAIL fqu_top (not signed off): 5 passed; open: gatesim, equiv, rtl, structure,
      crossings, power, ir, parasitics, slack, clocks, electrical, levels, record
    rtl, structure, crossings, equiv, power, ir: yosys: Cannot add cell `\clock_delay_band9532'
      because a signal with the same name was already created
    electrical  port_buffers: 48 ports meet logic with no buffer or pad between
    clocks      slew/func/TT: 106.18 ps (at most 60), 102 of 10549 pins over

What it led to: the chains keep each gate's registers together (ed4d239),
no net bears an instance's name (917c787), the ingest's gates are enabled
from registers (f79569a), the ports' nets stay out of repair (eda2530,
5dbd462).

Second routed top (run ``top-route``)
-------------------------------------

``make top`` at commit 5dbd462, 12 threads, against the tile of run
``tile-reroute``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Cell area (um2)
   * - clock tree (``5_cts.rpt``)
     - -27.2
     - -186.8
     - +4.6
     - 39,595
     - 7,191.1
   * - global route and repair (``6_route.rpt``)
     - -35.5
     - -225.9
     - -15.0
     - 40,325
     - 7,277.5
   * - extracted (``6_final.rpt``)
     - -62.0
     - -1,489.7
     - -10.2
     - 40,325
     - 7,277.5

Hold repair after the tree inserted 841 buffers. Routing overflow 0,
router violations 0; detailed route 2 h 56 min (18 h 25 min of CPU,
28,129 violations after the first pass). After extraction the band's
registers are clocked 18.7 ps at SS and 2.6 ps at FF after the tiles' own; the
SRAMs lead the band's registers by 39 to 84 ps at SS and 31 to 55 ps at FF.
The flow's worst setup path after extraction is
``u_resp_buffer.egress_read_pointer[0]`` to ``resp_data[113]`` (-62.0 ps),
its worst hold path a scan shift between two merge slots (-10.2 ps at FF).

Its sign-off run, ``signoff run signoff/fqu_top.toml --record -j 8``
(24 minutes), judged every check in both modes. Apart from the open rows
that no longer failed (rtl, equiv, gatesim, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, levels, record, size, antenna), five checks miss::

    SIGNOFF FAIL fqu_top (not signed off): 6 passed; ... open: structure, crossings, slack,
      clocks, electrical
    figures: synth_cells=34160 cell_area_um2=7277.5 wire_length_um=7.5874e+05 power_mw=112.23
             setup_slack_ns=-0.082949 hold_slack_ns=-0.012358 timed_endpoints=48642

The mutants check passed (2 of 2 items), and the DRC check passed its
three other items on the windows that it draws. Those rows are gone from ``signoff/pending``,
and the figures are in ``runs/signoff.csv``. The power figure (112 mW)
rests on the SRAMs' typical-only models and is an estimate.

Misses and what comes next
--------------------------

- electrical: 555 pins over the 0.32 ns slew limit at SS, worst
  ``wire4891/A`` 0.842 ns. The net of port ``req_data[393]`` runs 255 um
  from the pin to its first buffer by the band: the port buffers must be
  placed beside the pins, and repeated along the channels between tiles.
- slack: setup -47.8 ps at SS (``u_tile_6/ret_valid`` to
  ``u_merge.leader_key[12]``, 45 endpoints); output setup -82.9 ps
  (``egress_read_pointer`` through the egress multiplexer to ``resp_data``,
  32 of 172 outputs), which calls for the egress to drive ``resp_data``
  from registers; hold -12.4 ps at SS and -10.2 ps at FF on
  ``req_lane_mask`` into ``u_ingest.entry_mask`` (4 and 8 endpoints).
- clocks: clock-pin slew at TT up to 186.5 ps against 60 on 380 of 10,549
  pins, in the merge slots' gated branches; port register skew 49.1 ps
  against 47.15 on 8 of 1,570 registers (``u_resp_buffer.egress_count``).
- structure: ``apb_paddr[0]`` and ``apb_paddr[1]`` are unread and not
  listed under ``[[allow]]``.
- crossings: in shift mode the resets and the APB handshake match no entry
  (``other/rst_n``).
- Not run on this layout: the own flat timing, reset simulation and scan
  shift on the top's final netlist.
- Detailed routing takes three hours on 12 threads; the next layout should
  come from one run of its own, with the fixes above together.

Routed layout: ``fqu_top_route.png``.
