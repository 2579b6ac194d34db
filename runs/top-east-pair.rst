Run top-east-pair
=================

In run ``top-record-loop`` the record loop's logic was packed into the
band between the response buffer's east register file and the east SRAM
pair, 33.7 um wide. That part of the band stood at 60 to 88% of its area
(10 x 20 um bins) on build R3's clock tree database, and R3's detailed
routing still had 3,921 violations after eight passes. This run moves the
east SRAM pair east, so that the same part of the band is wider, and
judges the shift at placement before a build. On R3's clock tree
database the part had held 2,064 um2 of cells in 2,697 um2 (76.5%): the
loop's logic 982 um2, 1,595 slot key registers 581 um2, clock tree cells
212 um2 and other cells 289 um2.

Trials at placement
-------------------

Each trial ran the top's floorplan, power grid and placement stages of
91cdfd5 at 5 threads, from build L2's synthesis netlist and tile views,
with the east pair's centre moved east by the shift given (``u_a_hi`` and
``u_b_hi`` move together, their 14.04 um logic channel between them). The
density is the standard-cell area in the 10 x 20 um bins of the band that
lie wholly between ``u_rf_hi`` and ``u_a_hi``; the part's total is its cell
area over its whole area.

.. list-table::
   :header-rows: 1

   * - Trial
     - Shift (um)
     - Loop logic packed into
     - Setup SS (ps)
     - Overflow
     - Bins (%)
     - Part's total
   * - E (record ``top-record-loop``, the placement of builds R2 and R3)
     - 0
     - the whole part, 33.7 um, 38%
     - -4.2 (TNS -21.4)
     - 0
     - 49 to 79
     - 65.8% (1,775 of 2,697 um2)
   * - S1
     - 13.5
     - the whole part, 47.2 um, 26%
     - +9.5
     - 0
     - 37 to 68
     - 57.5%
   * - S2
     - 13.5
     - 33.7 um in the part's middle, 37%
     - +28.6
     - 0
     - 43 to 76
     - 59.9%
   * - S3
     - 20.25
     - the whole part, 54.0 um, 22%
     - -3.2 (TNS -3.8)
     - 0
     - 48 to 61
     - 55.1%
   * - S4
     - 20.25
     - 26.8 um in the middle, 45%
     - -20.4
     - 0
     - 36 to 76
     - 55.0%
   * - S5
     - 20.25
     - 33.7 um in the middle, 36%
     - -3.4
     - 0
     - 46 to 70
     - 56.0%

In every trial all 1,920 slot key registers (S1: 1,892) lie in the part,
and the second placement pass fills it to the placer's density above the
packed logic: the placer counts fixed cells at its target density, so a
bin whose fixed cells cover a fraction f of it is filled to some
f + 0.45 (1 - f). Packing the logic more densely (S4) therefore did not
keep the other cells out. S3 has the lowest peak with the loop's timing of
E, and the floorplan takes its shift (6f96342). The bump sources written
from S1's power grid equal ``signoff/fqu_top.bumps.toml``: the M9 straps do
not move with the macros.

Build P1 (6f96342)
------------------

``make signoff`` on build L2's tile, which signed off again with the
figures of ``runs/signoff.csv`` (SIGNOFF PASS, 27 checks). The top's
floorplan, power grid, placement and clock tree databases are trial S3's
(5 threads), taken into the build in place of the stages' own runs at 12
threads: S3 ran the scripts of 6f96342 but for comments and the shift,
which it wrote as a number. The route stage and those after it ran in the
build at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - -3.2 (TNS -3.8)
     - not run
     - overflow 0 (ten rounds)
   * - clock tree
     - -7.7 (TNS -76.7)
     - +7.1
     - the loop's part of the band at 70.4% (3,039 um2): clock tree cells
       463 um2 of it, among them 1,246 BUFx12 (290 um2) in the small trees
       under the merge's clock gate copies
   * - route stage, global routes before repair
     - -65.4 (``leader_key[24]``)
     - +7.7
     - overflow 0 after extra rounds
   * - after setup repair
     - -19.5
     - not read
     - 763 buffers in 588 nets, 150 cells sized by design repair
   * - after hold repair (503 buffers), a second setup repair and the last
       incremental global route
     - -16.8 (TNS -206.2)
     - +7.8
     - the second setup repair read -14.9 ps on its own estimate
   * - detailed routing
     - n/a
     - n/a
     - 22,126, 4,087, 3,022, 80, 11, 11 and 0 violations after its seven
       passes, 18 minutes; of the 4,087 after the second pass, 2,404 lay
       between 180 and 240 um in x
   * - finish (extracted)
     - -37.9 (TNS -798.2)
     - -7.0 (TNS -129.3)
     -
   * - ECO (3,710 cells changed: 116 buffers and 54 cells sized by design
       repair, 42 cells sized and 3 cloned for setup, 121 to SLVT, 3,388
       hold buffers at 16 ps of margin; every signal net routed again)
     - +1.2 after its flavour session (52 more cells to SLVT for setup and 2
       for slew)
     - -5.4 (TNS -7.7) after its flavour session (6 cells to RVT; -16.5 before it)
     - the router converged in nine passes (28,333 violations after the
       first), 0 at the end

The route stage took 49 minutes, the finish stage 3 and the ECO with its
flavour session 26. The router's check of the ECO database (30
windows of 80 um over the die, 219 s) found 661 markers in its first pass, all
grid-only, none standing. The port registers' clock lay at -21.2 to
+13.6 ps from the band registers' mean at SS and -11.3 to +14.5 ps at FF
(limit 47.15 ps).

Two endpoints miss hold at FF on the ECO's extraction (a timing session
on ``8_eco.odb`` and ``8_eco.spef``, run by hand):

.. code-block:: text

   u_ingest.entry_data[876]/SI                 -5.44 (VIOLATED)   hold, FF
   u_merge.g_store[1].g_slot[3].data[21]/D     -2.30 (VIOLATED)   hold, FF

The first is a scan hop from the slot key register
``u_merge.g_store[1].g_slot[31].data[72]``, whose clock arrives 50.9 ps
before the ingest register's. On the finish stage's extraction the same
hop read +30.0 ps: the register's QN took 67.8 ps there and 36.4 ps after
the ECO, whose design repair had put a buffer (``load_slew24670``) in
front of the register's two logic loads, leaving the QN net with that
buffer and the hop's SI pin. The flavour
session had already moved the register to RVT, and no other cell lies on
the hop.

Sign-off of P1
~~~~~~~~~~~~~~

``signoff run signoff/fqu_top.toml -j 8 --record`` on P1 (within
``make signoff``, 30 minutes): SIGNOFF FAIL fqu_top, 26 passed, failed
``ir``, ``slack`` and ``electrical``. Its figures are in
``runs/signoff.csv``.

- ``slack``: setup +1.205 ps; hold at FF -5.437 ps in both modes, the scan
  hop above, 2 of 26,993 endpoints, -7.738 ps in all.
- ``electrical``: one pin over the slew limit at SS in both modes,
  ``place16574/A`` at 0.3227 ns (limit 0.32). Its net runs 33 fF of wire
  from the port buffer ``input263`` (BUFx2, SLVT after the ECO) at the foot of a channel up to the band. The flow's own
  extraction read the same 322.7 ps.
- ``ir``: VSS drop 2.9441% (20.6 mV, share 2.5%) at the east register file
  ``u_rf_hi``; VDD passed (17.1 mV there). Outside the two register files
  and the cells between them the drop was at most 8.1 mV on VSS and 7.7 mV
  on VDD. The core's M5 straps, every 5.4 um, crossed the 8.4 um wide east
  register file with one strap of each net. Sign-off took each register file at
  8.8 mW and each ``fakeram7_64x256`` at 9.0 mW; both are estimates from
  typical-only models.
- Passed: the layout checks (DRC 3 of 3, LVS 7 of 7, routing 6 of 6),
  clocks (16), power (125.5 mW with the eight tiles, an estimate), mutants,
  equivalence, bench, gate-level simulation and the rest.

The project's own checks, the hand-off views and the SLVT count of the
top were not run on P1: ``make signoff`` was stopped after the top's
sign-off, when commit 6209d8d, made in the same checkout while it ran,
had started the top's floorplan and placement over again for those
targets. P1's floorplan, power grid and placement databases in the build
folder were overwritten so; trial S3's copies of them stand, and P1's
clock tree, route, finish and ECO databases were kept.

Last ECO session on a copy of P1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/fqu_top/8_eco_fix.tcl`` ran on a copy of P1's ECO database and
extraction, at 4 threads, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells changed
     - Hold, both modes (ps)
     - Slew and load misses
     - Router
   * - repair with no margin, fill of two flavours (6209d8d)
     - 4 (1 slew buffer, 3 hold buffers), 7 nets routed again
     - not read
     - not read
     - 0 violations after its third pass; then the fill stopped: no RVT
       filler for the flavour session's RVT cells (DPL-0050)
   * - the same with RVT fill
     - 4, 7 nets
     - -5.4 to +5.8
     - 1 to 1: ``place16544/A`` at 337.7 ps, a port buffer net in the same
       channel as the mended one, whose wire went from 39.7 to 42.3 fF
     - 38, 2, 0 violations in three passes
   * - slew and load to 10% of their limits (86358fd)
     - 12 (8 buffers and 1 resize for slew, 3 hold buffers), 23 nets
     - -5.4 to +6.4
     - 1 to 0
     - 263, 6, 0 violations in three passes

Setup stayed at +1.2 ps. The router kept the other wires in every version:
its first pass over the whole die found only the changed nets' violations.
No sign-off run was made on this copy, whose power grid is P1's.

Build P2 (6209d8d, ECO at 86358fd)
----------------------------------

From build L2's tile and P1's synthesis netlist, in a build folder of its
own, ``make top`` at 12 threads; the last ECO session's two mends above
were pulled before the ECO stage began. Two changes against P1:

- The register files get M5 straps of their own every 1.08 um (a macro
  grid of the power grid stage), eight of each net across each.
- A third ECO session (``flow/fqu_top/8_eco_fix.tcl``) repairs slew and
  load with no margin and hold to 4 ps on the ECO's extraction after the
  flavour session, legalises the new cells, gives their nets new guides
  and routes; the router keeps the other wires.

Its placement report equals trial S3's line for line (5 and 12 threads).

.. list-table:: P2
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - -3.2 (TNS -3.8)
     - not run
     - overflow 0
   * - clock tree
     - -7.7 (TNS -76.7)
     - +7.1
     - as P1
   * - route stage, global routes before repair
     - -82.9 (``leader_key[12]``)
     - +7.7
     - overflow 0 after extra rounds
   * - after setup repair
     - -25.6
     - not read
     - 774 buffers in 609 nets and 151 cells sized by design repair
   * - after hold repair (629 buffers), the second setup repair (-22.3 on
       its own estimate) and the last incremental global route
     - -21.4
     - +8.3
     -
   * - detailed routing
     - -24.2 (TNS -299.0) on global-route parasitics
     - +7.5
     - 21,882, 3,823, 2,758, 76, 9, 9 and 0 violations in seven passes
   * - finish (extracted)
     - -41.9 (TNS -670.2)
     - -2.8 (TNS -25.5)
     -
   * - ECO (3,526 cells changed: 143 buffers and 59 cells sized by design
       repair, 96 sized and 21 cloned for setup, 43 to SLVT, 3,183 hold
       buffers; every signal net routed again)
     - -6.5 after sizing, on its own estimate
     - not read
     - 28,732, 2,865, 1,697, 58, 5, 5 and 0 violations in seven passes
   * - flavour session (193 cells to SLVT for setup, 4 for slew, 12 to a
       slower flavour for hold)
     - +2.1
     - -13.6 before the session, -3.0 after it
     -
   * - last session (9 buffers and 1 cell sized for slew and load, 5 hold
       buffers; 15 cells, 25 nets routed again)
     - +2.1
     - +5.5 in both modes
     - slew and load misses 2 to 0; 264, 31, 8 and 0 violations in four
       passes

With the register files' M5 straps the global routes read -82.9 ps before
repair where P1's had read -65.4 ps, and repair left the route stage at
-24.2 ps (P1 -16.8 ps). The port registers' clock lay at -26.0 to +15.3 ps
from the band registers' mean at SS and -15.9 to +13.4 ps at FF after the
ECO (limit 47.15 ps).

Sign-off of P2
~~~~~~~~~~~~~~

The router's check of P2's ECO database (30 windows of 80 um, 244 s):
593 markers in its first pass, all grid-only, none standing.
``signoff run signoff/fqu_top.toml -j 8 --record`` (the command of
``make signoff``, run by hand in P2's build folder, which holds a copy of
the tile's recorded run made in P1's ``make signoff``; 31 minutes): SIGNOFF PASS
fqu_top, 29 passed. Its figures are in ``runs/signoff.csv``.

- ``slack``: setup +2.105 ps at SS, hold +5.528 ps at FF, 54,340 timed
  endpoints.
- ``electrical``: 13 of 13.
- ``ir``: 1.82% on VSS (12.8 mV) and 1.46% on VDD (10.2 mV), both at the
  east register file, on the bump feed (share 2.5%). P1 had read 2.94%
  (20.6 mV) on VSS and 17.1 mV on VDD there.
- ``power``: 125.6 mW with the eight tiles (an estimate: typical-only SRAM
  models).
- DRC 3 of 3, LVS 7 of 7, routing 6 of 6, clocks 16 of 16, mutants 2 of 2.

The other steps of ``make signoff``, run by hand on P2 in its build
folder: ``check-top`` (10 checks), ``check-slvt-top`` (372 SLVT of 55,659
cells, 0.67%, limit 28%) and ``check-bumps`` passed; ``flat-timing``
passed at SS and FF in both modes (functional setup +2.1 ps and hold
+17.5 ps at SS); ``reset-sim`` passed 94 checks and ``scan-shift`` 18;
``make handoff`` built the views of both levels and their manifest. The
first ``make own-checks`` ran beside the sign-off run and its flat timing
stopped on the sign-off's parasitics, which were not yet written; it
passed when run again after them. The tile's recorded run in P1's ``make signoff``
(SIGNOFF PASS fqu_tile, 27 checks) gave the figures already in
``runs/signoff.csv``, and that ``make signoff`` passed ``check-tile`` (7
checks) and ``check-slvt-tile`` (0 SLVT of 46,592 cells) before it was
stopped.

The layout after the ECO is in ``fqu_top_top-east-pair.png`` and the
placement in ``fqu_top_top-east-pair_place.png``.

What is left
------------

- No release run (``make signoff SIGNOFF_RELEASE=1`` from an empty build
  folder) was made on 86358fd, so the build is not shown to repeat from
  its commit, and the release runs of both levels are not made.
- P2's top was built by ``make top`` in a second checkout of 86358fd
  beside this one, and its sign-off run, checks and views by hand there,
  not by one ``make signoff``.
- The ECO's hold repair read the scan hop of P1 at +16 ps or more, which
  the routed ECO database read at -16.5 ps; the cause was not found, and
  the last session mends what such misses leave.
- The loop's part of the band stood at 70% once the clock tree was built,
  with 1,246 BUFx12 of the small trees under the merge's clock gate copies
  in it; no trial lowered that.
