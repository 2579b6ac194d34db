First full sign-off run of the tile
===================================

The tile was taken from its placed database through scan stitching, the
clock tree, routing and fill to GDS, with the stage scripts first committed
in 2867ab1 (before that commit raised the routing margins to 15 ps setup and
10 ps hold). Then ``signoff run signoff/fqu_tile.toml`` ran every check in
both modes, in about ten minutes.

Layout
------

::

    four scan chains of 1,883 flip-flops, stitched by location
    clock latency at SS 259 to 355 ps, skew about 90 ps; at FF 143 to 201 ps
    global route overflow 0, detailed route [INFO DRT-0199] Number of violations = 0
    setup WNS (ss) -1.1 ps   TNS -1.5 ps   hold WNS (ff) 3.7 ps
    cells 49708   cell area 7398.0 um2   die 79.38 x 158.76 um

Sign-off
--------

The verdict was SIGNOFF FAIL. Most failures were open-item rows written
before the run, under which nothing failed any more. Those checks passed:
gatesim, size, equiv, structure, crossings, placement, grid, routing, drc,
lvs, corners, clocks, sdc, constrained, exceptions, bench, coverage and
mutants. The DRC deck ran on 36 of 128 windows, and 13,386 markers in 13
rules that stock blocks also break were not judged. LVS traced metal and vias
to the cells' pins; ASAP7 has no device-level deck.

The real misses:

::

    slack        fail setup/func/SS: -0.001148 ns (at least 0), u_queue.read_pointer[0]/QN to
                 u_setup.s1_sum[41]/D; 2 of 15110 endpoints miss, by 0.001472 ns in all
    parasitics   fail SS: 98 of 49883 loaded nets have no or partial parasitics
                 (unrouted or open?): ret_data[0], ret_data[10], ...
    electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                 feed_valid, ret_ready
    power, ir    error run: the parasitics do not fit the layout (pin ret_data[90]:10 not found)
    rtl          fail registers: 367 of 7666 registers' next states differ from the RTL
                 note: 82 registers of the RTL have no partner: u_setup.s11_anchor[14], ...
    record       runs/signoff.csv has no row for fqu_tile

Diagnosis and fixes
-------------------

- Parasitics, power and IR: the 98 nets are output port nets whose names are
  the port names. The timer then reads their inner nodes in the extracted
  file as pins of the port. We extracted the same database again with those
  nets renamed and the timer reported 0 partly annotated drivers (98
  before). The finish stage now renames every output port net.
- RTL comparison: the 82 registers load a constant or a copy of another bit
  (the anchor's bit 1, the start positions' bit 0 and their copies), which
  synthesis replaces. Listed under ``[[retimed]]``, the check passed in a
  run of its own (``--only rtl``), with 466 compare points resting on 20,000
  random cycles.
- Setup: the two failing endpoints miss by 1.1 and 0.4 ps. The routing stage
  now repairs with 15 ps of setup margin.
- Port buffers: ``feed_valid`` and ``ret_ready`` drive logic directly. The
  placement stage needs input and output port buffers; not yet done.

Not run: the top level, flat timing across both levels, and a second full
run of the tile with these fixes.

Second run
----------

The first run's routed database was finished again with the renamed output
port nets (the finish stage of e6a6942) and signed off again. Parasitics,
power and IR then passed, and every other check kept its verdict:

::

    PASS  parasitics   (98 partly annotated nets before)
    PASS  power        power_mw=5.5258 (internal 3.59, switching 1.85, leakage 0.08, clock 1.58)
    PASS  ir           ir_drop_pct=0.157 (limit 0.5), 1.10 mV
    OPEN  slack        setup/func/SS: -0.001148 ns; hold at FF +3.7 ps, at TT +8.5 ps
    OPEN  electrical   port_buffers: feed_valid, ret_ready
    OPEN  record       runs/signoff.csv has no row for fqu_tile

The power is that of the tile under the top's workload run, on the final
netlist with extracted parasitics at the typical corner.
