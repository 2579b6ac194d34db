Run top-enable-copy
===================

Purpose: close the top's last setup miss (parasitic correlation class,
record ``top-parasitics``) at its cause, and the hold misses that flat
timing found in run ``release-1.0``.

Diagnosis
---------

The miss after the ECO of run ``release-1.0`` (-20.2 ps at SS, sign-off
timing checks) ends at the enable of a merge slot's clock gate copy:

.. code-block:: text

   Startpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_merge.g_store[0].g_slot[27].u_gate.u_icg_copy17
             (rising clock gating-check end-point clocked by clk)
     0.4167 ^ u_tile_3/clk (fqu_tile)
     0.8731 ^ u_tile_3/ret_valid (fqu_tile)          26.5 fF, slew 0.177
     0.9325 ^ place8711/Y (BUFx12f_ASAP7_75t_SL)
     1.0068 ^ _44311_/Y (AND2x6_ASAP7_75t_L)         take
     1.0832 ^ _44312_/Y (AND4x2_ASAP7_75t_L)         slot decode
     ... seven repair buffers ...
     1.3825 ^ u_merge.g_store[0].g_slot[27].u_gate.u_icg_copy17/ENA
     -0.0202   slack (VIOLATED)

The cells' places on the ECO database (um) show the cause:

.. list-table::
   :header-rows: 1

   * - Cell
     - x, y
   * - ``u_tile_3`` pin ``ret_valid``
     - 329.1, 160.9
   * - ``place8711`` (buffer)
     - 233.6, 165.0
   * - ``_44311_`` (take = return valid and ready)
     - 126.5, 170.6
   * - ``_44312_`` (slot 27's index and wave decode)
     - 127.4, 206.0
   * - last buffer ahead of the gate copies
     - 293.8, 225.4
   * - slot 27's 19 gate copies (store 0)
     - x 155.1 to 332.9, centroid 255.4, 190.8

The slot's write enable (take, index and wave decode) feeds both the
slot's clock gate and the merge's pending and filled state, which lies in
the middle of the band beside ``tile_wave`` and ``oldest_wave``. The
placer put the shared gates by that state, so the fourth tile's return
valid ran about 200 um west to them and about 170 um back east to the
gate copies by the tile. A gate copy's clock arrives ahead of the slot's
registers by the gate's own delay, so its enable has the least time of any
end of that net.

Fix
---

``flow/fqu_top/place_enable_copy.tcl`` (commit a8949e7), ahead of global
placement: every clock gate whose enable logic reaches back to a tile's
output and also feeds other loads gets a copy of that logic (at most four
cells deep, from the same registers and pins), which drives the gate alone.
59 of the 64 slot gates got copies (357 cells); the five slots of tile 5
(store 0: slots 5 and 21; store 1: slots 5, 13 and 29) have a cone five
cells deep and keep the shared logic.

A trial of the fix in a scratch folder (6 threads, the tile views of run
``release-1.0``) read the top at placement at +13.8 ps, after the clock
tree at +4.5 ps (was -13.2 ps), and at global route after repair at
-39.8 ps, where no gate enable was among the ten worst ends (was -55.4 ps
on the slot 27 gate copies); the ten worst were the record loop's
``record_data`` and ``leader_key`` registers.

Tile hold ECO (tried, taken back)
---------------------------------

Flat timing of run ``release-1.0`` also read a shift path inside a tile at
-0.2 ps at FF (``u_tile_0/g_lane_pipe[1].u_walker.remaining[3]/SI``) where
the tile alone reads +1.1 ps. The tile's ECO was given a hold repair on
its extracted wires with a 6 ps margin: 2 hold buffers. Routing only their
nets left 465 spacing violations on M1 and M2 that the router's later
passes did not remove; routing every signal net again ended with 0
violations and hold +5.8 ps at FF, but setup at SS fell from +19.6 to
-6.5 ps (TNS -40.9 ps) on the new wires. The change was taken back
(commit c5b9ca7), so the tile's database and views are those of run
``release-1.0`` (the views compare equal byte for byte).
