Tile rerouted with port buffers: SIGNOFF PASS
=============================================

The tile was built again from placement (``make tile``, 8 threads, flow of
commits ed4d239 to f938e4f on the RTL of 2946dcd; the RTL change of f79569a
is outside the tile and synthesis gave the same netlist). What changed
against the run ``tile-eco``:

- every signal port has a buffer beside its pin (placement stage, 2946dcd);
- the scan chains keep each clock gate's flip-flops together (ed4d239):
  the stitch order changes clock branch 167 times over the four chains of
  1,883 flip-flops, and hold repair after the tree inserted 1,346 buffers,
  against 5,319 before, of which 3,562 had sat on scan inputs at a change of
  gated branch;
- no net bears an instance's name in the final database (917c787);
- the views come from the database after the ECO stage (f938e4f).

From placement to views the tile took about 30 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Cell area (um2)
   * - after global routing and repair (``6_route.rpt``)
     - +7.2
     - +10.0
     - 45,829
     - 7,114.7
   * - after extraction (``6_final.rpt``)
     - +14.6
     - +4.8
     - 45,829
     - 7,114.7

Routing overflow 0, router violations 0 after the seventh pass (12,352 after
the first). The ECO stage found no setup miss and swapped no cell.

The fourth full run (``signoff run signoff/fqu_tile.toml --record``)
failed only on the open row of the port buffers, which no longer failed::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row fqu_tile:electrical: remove the row
    figures: power_mw=5.4988 setup_slack_ns=0.014587 hold_slack_ns=0.004809
             cell_area_um2=7114.7 wire_length_um=2.3319e+05

With the row removed, the fifth full run passed::

    SIGNOFF PASS fqu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The mutants check drew 2 survivors among the control mutants
(``rtl/fqu_ctx_rf.sv`` lines 115 and 248), within its bound. The DRC deck
ran on 36 of the die's 128 windows, the draw that the command makes.

Routed layout: ``fqu_tile_route.png``.
