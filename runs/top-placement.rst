Top placement: band height and placer mode
==========================================

The first top floorplans sized the spine band for 55% utilization of the
top's own cells. On an early top netlist that gave a 66 um band, and global
routing after placement overflowed::

    2,423 overflows, mostly on M6 and M4

The band carries every bus between the tiles, the SRAM pairs and the centre,
so it needs routing room beyond its cells. We sized it for 40% of the cell
area grown by a fifth for the clock tree and repair (an 82 um band on that
netlist). Global routing then had no overflow and WNS at SS moved from -85 to
-22 ps.

With the current netlist (34,173 cells, ENTRIES = 12 tiles) the same rule
gives a 76.1 um band and a die of 346.14 x 397.98 um.

The placer's routability mode doubled the stage's run time (8 against 4
minutes) and cost slack, while global routing showed no overflow either way:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at SS (ps)
     - TNS (ps)
     - Overflow
   * - timing and routability driven (``trial-placement``)
     - -0.3
     - -0.3
     - 0
   * - timing driven only (7dec9d1)
     - +16.4
     - 0
     - 0

Global placement still diverges near density overflow 0.19 in timing-driven
mode and falls back to its saved point. Without timing-driven mode it
converges but ends at -54 ps, so we keep the timing-driven placement.

Not run: the clock tree, hold, routing and IR drop.
