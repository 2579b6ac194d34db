Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a worked failing
case, and the plan was changed before the RTL was written. The table keeps
the failing case, its severity, the fix and the test or run that covers it.
Findings from later reviews of the plan are added at the end in the same
form.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Derivatives of 0.25 texel give log2 = -2, encoded as level 14.
       16384-texel derivatives on a 14-level 8192 texture give level 14,
       whose extent is 0.
     - breaks function
     - The level is the integer part of the truncated log2, rounded toward
       minus infinity, clamped to 0 and to M - 1.
     - model self-test (magnification, minification past the last level, mip
       count 1); bench run ``test=corners``
   * - O2
     - W = 1000, level 4, g = 2, u = 0.97: converting at level 0 and dividing
       by 16 sets group 30 only, where the level's own grid gives texels 59
       and 60 (groups 29 and 30).
     - breaks function
     - Select the level first, then convert the centre and the step with the
       level's own size.
     - model self-test (this case); bench run ``test=corners``
   * - O3
     - A feeder that starts a wave two cycles after its last write meets the
       ingest on one bank every other wave (8.5 cycles a wave).
     - blocks rate
     - The feeder starts wave w in the cycle after beat 7 is written, taken
       from the ingest beat counter.
     - bench run ``test=workload``, ``FIGURE wave_cycles`` at 8.0 or less
   * - O4
     - W = 8192, g = 2, level 0, u = 1.5 gives anchor 6142, which wraps to
       the anchor of u = -0.5, and the merge joins the two lanes.
     - breaks function
     - Saturate the centre group to 4 groups before and 3 after the level
       before forming the anchor. Large coordinates saturate at 2^19 texels.
     - model self-test (this case); bench run ``test=corners`` (values
       outside [-1, 2), large finite, infinite, NaN)
   * - O5
     - Two egress entries with a registered ``resp_ready`` give two records
       per three cycles.
     - blocks rate
     - Register ``resp_ready`` and hold four records in the egress.
     - bench runs ``test=workload`` and ``test=random`` (``resp_ready``
       toggling)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An isotropic lane (p = 1) splits into halves of 1 and 0 probes, and
       the walker given the empty half hangs or probes.
     - breaks function
     - Write only non-empty halves, with a single-half flag, inactive lanes
       too.
     - bench runs ``test=corners`` and ``test=random`` (p = 1 and inactive
       lanes)
   * - L2
     - A stalled setup stage's gate is closed during core reset, its valid
       bit keeps an old lane, and the lane reaches the empty merge after
       reset.
     - breaks function
     - Reset only control state, on ungated flip-flops or with the reset
       forcing the gate open. Payloads are not reset.
     - bench run ``test=core_reset`` (reset with ``resp_ready`` held low);
       four-state reset simulation
   * - L3
     - A reset tree two stages deeper to the tiles lets the fresh merge take
       an old lane as part of wave 0.
     - breaks function
     - Stretch the reset to 16 cycles, give every core flip-flop the same
       reset depth, start credits at zero and let each tile return them
       after its own reset. The minimum reset width is stated.
     - bench run ``test=core_reset`` (minimum-width pulse in mid-traffic, a
       beat in the first cycle after)
   * - L4
     - ``rst_n`` low from 0.5 to 3.3 ns: the APB side ends the access with
       ``apb_pslverr``, the core leaves reset, sees the request still high,
       writes the entry, and its late acknowledge completes the next access.
     - breaks function
     - The core ignores a request already high when it leaves reset. An
       abandoned access drops the request and waits for the acknowledge and
       the flag to fall. The error window is specified.
     - bench run ``test=core_reset`` (reset during an APB write, access in
       the first cycle after)
   * - L5
     - A mip count of 1 with the old clamp gives level 1, and a zero width
       or a mip count beyond the size's levels has no defined outcome.
     - minor
     - Clamp to M - 1 and refuse illegal descriptor writes with
       ``apb_pslverr``, leaving the entry unchanged.
     - bench run ``test=apb``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - SRAMs tapped off the trunk like a tile lead the band registers by a
       tile's insertion delay, and their read data (196 ps after the early
       derate) fails hold at SS by 12 to 62 ps.
     - blocks hold
     - Hang the SRAM clocks on the register tree with a set lead of about
       40 ps at FF and 70 ps at SS, and check both bounds at both corners.
     - sign-off timing at SS and FF on the routed top (not yet run)
   * - B2
     - A 60 um band puts about 7,900 scan flip-flops and the merge at 64%
       before tree and repair growth, where the return buses land.
     - rework
     - Band about 80 um tall, fixed from the first top synthesis.
     - top placement run, utilization and congestion map
   * - B3
     - An outline sized before the scan swap rises from 56% to about 60.5%
       once 4,000 flip-flops become SDFH.
     - blocks utilization
     - Size the outline from the scan-swapped area.
     - floorplan check on the tile's placed database
   * - B4
     - M7 only over the tiles leaves the band's M5 and M6 straps without a
       path to the M8 and M9 mesh.
     - breaks function
     - M7 straps over the whole die.
     - sign-off grid check on the top; supply check at the floorplan
   * - B5
     - 50 um bumps fed as points give over 4% drop in the band against a 2%
       top share.
     - blocks IR
     - Split the 3% as 0.5% tile and 2.5% top, model each bump as points
       under its pad, and use a dense M8 and M9 mesh.
     - sign-off ir at both levels. The tile passes (0.167%, own pins).
       The top on the bump feed read 2.94% on VSS at a register file in
       build P1 of run top-east-pair and 1.82% in build P2, whose
       register files have M5 straps of their own.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 256 x 256, level 0, g = 2, p = 16, probes 1.9 texels apart, centre at
       u = -40 texels. Probes stepped from a centre saturated to group -4
       reach texel +6.25, set groups 0 and 1 and raise clipped, though the
       footprint spans -54.25 to -25.75.
     - breaks function
     - Saturate only the centre group that forms the anchor. Probes step
       from the centre, which is bounded at 2^19 texels, where no probe can
       reach the level.
     - model self-test (this case); bench run ``test=corners``
   * - R2
     - A core reset after beat 3 of a wave: ingest restarts its beat count,
       a sampler that keeps its own count sends beats 4 to 7 as a new wave,
       and every later wave stays shifted by four beats.
     - breaks function
     - The core reset discards every accepted and partial wave. The sampler
       is reset by the same ``rst_n`` and restarts at beat 0 with no waves
       outstanding.
     - bench run ``test=core_reset``
   * - R3
     - A wave uses an entry cleared by a core reset before software rewrites
       it. Zero sizes and a mip count of 0 give level 0 or 15 and a 1 x 1
       texture, so the result is undefined.
     - breaks function
     - All lanes of a wave whose entry is not valid are inactive, so it
       returns the single empty record.
     - bench runs ``test=corners`` and ``test=core_reset``

Review of the landed design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 12 entries the pickers always take the lowest free entries. In
       the workload run (p at most 4) every tile writes only entries 0 and
       1, and no run of the bench writes entries 10 and 11 of any tile, so
       a fault in those entries or in their read select goes unseen.
     - minor
     - Rotating allocation in the register file, so that successive
       contexts take successive entries.
     - bench run ``test=workload``, which fails unless every entry of every
       tile's register file is written (probes bound into the RTL build by
       ``tb/run_bench.sh``)
   * - F2
     - The tile's mutant check caught 26 and 29 of 30 on draws 2 and 3.
       Survivors the bench could not see: a centre exactly half an LSB
       from zero on an 8192-texel level (v = -2^-22 must give anchor -2,
       not -6), a half step one unit above a tie (odd level size, p = 3), a
       lane of one LSB major axis and no minor axis (p = 16 with
       coinciding probes, so only the walker time shows), p = 15 lanes
       just under the all-probes compare, and walker 1 held back while
       walker 0 is busy (rate only).
     - test gap
     - New cases and two-sided rate checks, no design change. Survivors
       that remain either change nothing at the macro's ports (a register
       file entry lost from the pool, because at least four are free in
       the cycle before every write, the half-step shift of an infinity or
       NaN, the tile's low lane index bits, which the merge ignores) or
       show only at the tile's own ports
       (credits after reset, a reset shorter than the setup pipeline),
       where the tile unit bench checks them.
     - bench run ``test=corners`` (``edges`` set); bench run ``test=p16``
       (rates at p = 5, 8 and 12, every tile alone at p = 15 and 16, p = 16
       under response stalls); mutant draws with seeds 1 to 6
   * - F3
     - The tile's route stage passed its congestion report's name in
       braces, so the variable was not expanded and every tile run wrote a
       file named ``${stage_base}_congestion.rpt`` in the checkout's root.
     - minor
     - The command is built as a list, as at the top.
     - ``make tile`` of run ``tile-closure``, which left no such file
   * - F4
     - The README gave cell counts at synthesis only, 44,527 and 34,173,
       against estimates of 25,000 and 18,000, and no count for the
       finished levels or the whole macro.
     - documentation
     - The README and the plan give the final cell counts of each level
       and of the macro, and the plan states the size that stands.
     - README, targets table; plan, Sizes
