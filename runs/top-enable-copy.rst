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

Build
-----

The tile is that of run ``release-1.0``. The top was rebuilt from its
floorplan at 12 threads with the enable copies (commit a8949e7): placement
to the ECO's database took from 18:27 to 19:58 UTC. Its first ECO
(16 ps hold margin, 1,971 hold buffers, every signal net routed again)
ended at -19.0 ps at SS on the extraction of the new wires, 27 endpoints
of the record loop (``u_merge.leader_key[25]/D`` the worst, and
``u_merge.oldest_wave[1]/D``), where its repair had reached +3.0 ps on
global routes. The ECO now swaps the cells of paths that fail on that
extraction to SLVT (commit 07b3da5): on the first ECO's database this
moved 112 cells and gave +14.8 ps, and the ECO run again from the finish
stage (20:27 to 20:50 UTC) gave the same.

.. list-table:: Top after each stage (the flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Port registers at SS (ps from the mean)
     - Cells
   * - Placement
     - +5.9 (was +4.5)
     - not timed
     - not timed
     - 37,021
   * - Clock tree
     - +4.9 (was -13.2)
     - +8.8 / +3.1
     - -18.2 to +12.4 (placement estimates)
     - 45,967
   * - Route (global routes after repair)
     - -29.7 (was -55.4)
     - +15.2 / -4.6
     - -16.9 to +17.5
     - 47,229
   * - Finish (extraction)
     - -20.5 (was -57.1)
     - +6.2 / -0.1
     - -22.6 to +20.6
     - 47,229
   * - ECO (extraction)
     - +14.8 (was -20.2)
     - +16.4 / +2.0
     - -22.5 to +20.6
     - 49,204

The ECO changed 1,986 cells (1,971 hold buffers) and swapped 112 cells to
SLVT after routing. Detailed routing ended with 0 router violations.

A second form of the tile's hold ECO, with the SLVT swap repeated on the
extraction of the new wires, was started in a scratch folder at 3 threads
and stopped in detailed routing to free the cores for sign-off. It gave no
result.

Sign-off run
------------

The first ECO form (swap and refill in the extracting session) was judged
once by ``signoff run signoff/fqu_top.toml --record -j 10``: routing and
LVS failed, because extraction drops the router's patches from the
database of the session it runs in (22,551 M2 minimum-area and about 5,400
corner-spacing violations, 13 shapes missing from the GDS), and the refill
left 12,897 n-wells without a tap. The swap moved to a second session on
the written database (commit e2e6026), and the ECO was run again.

``signoff run signoff/fqu_top.toml --record -j 10`` on that database
(27 minutes): SIGNOFF FAIL fqu_top, 26 passed; failed:

- slack, only because the pending row for setup no longer covered a
  failure ("nothing fails under the pending row fqu_top:slack: remove the
  row"). The row was removed.
- electrical, slew at two scan enable buffers' inputs
  (``scan_enable_buffer_266/A`` 0.3402 ns, ``scan_enable_buffer_268/A``
  0.3367 ns at SS, limit 0.32 ns), in both modes and at every corner. Both
  hang on one net from ``wire13100`` (BUFx24, SLVT after the ECO) that
  spans about 90 by 43 um. Repair before detailed routing had it within
  the limit. Now a pending row.
- levels, "no run of its own has judged this GDS" for ``fqu_tile``: the
  tile's GDS was streamed again when its ECO ran again, and the tile's
  recorded run is on the earlier stream. The tile's sign-off run was not
  repeated in this session.

DRC, LVS (metal traced to the cells' pins), routing, mutants, gate
simulation, equivalence, power, IR drop, clocks and the rest pass.

.. list-table:: Top figures of the recorded run
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``top-enable-copy``
   * - Setup slack, functional, worst corner (ns)
     - -0.0202
     - +0.0155
   * - Hold slack, worst corner (ns)
     - +0.0058
     - +0.0020
   * - Port skew (ns), limit 0.04715
     - 0.0290
     - 0.0261
   * - Clock latency / skew (ns)
     - 0.609 / 0.107
     - 0.602 / 0.080
   * - Static IR drop, estimate
     - 2.318% (16.2 mV)
     - 2.313% (16.2 mV)
   * - Power, workload (mW), estimate
     - 120.4 with the tiles
     - 74.2, without the tiles' power, since the levels check did not
       match the tile's run
   * - Cell area (um2)
     - 8,261.4
     - 8,360.3

Own checks on the ECO netlists
------------------------------

Flat timing with the eight tiles (parasitics of the recorded run):
functional SS setup +15.5 ps and hold +16.3 ps, PASS; shift SS PASS;
functional FF hold -6.0 ps (8.8 ps TNS), FAIL, on the tiles' return data
into the merge slots (``u_merge.g_store[0].g_slot[9].data[54]/D``, which
sign-off reads at +2.0 ps with the tile's view) and at 0.0 to -0.1 ps on
the walker's shift path inside tiles 0 and 5. The ECO had repaired hold
with 16 ps of margin on the finish stage's extraction, and routing every
signal net again took most of it. The shift FF session, the reset and the
scan shift simulations were not completed in this session.

Hand-off views of both levels were built by
``make handoff HANDOFF_RUN=top-enable-copy``. doc/integration.rst was not
refreshed from them.
