Trial placement of both levels
==============================

Both levels were taken through placement at full size on their designed
floorplans (commit bae4a02, with the top floorplan script as then in the
working tree), with 8 threads for the tile and 6 for the top.

Floorplans
----------

The tile's outline comes from its scan-swapped cell area (6,748 um2 with
7,532 SDFH flip-flops) at 56% and 1:2, which gave a die of 79.38 x 158.76 um
and 55.8% utilization. All 282 pins sit on the short edge that faces the
band.

The top's die follows from the tile outline, 8.1 um channels and a 76.1 um
band: 346.14 x 397.98 um. The SRAM pairs sit under their columns with their
pin edges facing each other, the response buffer macros at the band centre,
the south row of tiles mirrored (MX) and the north row upright (R0).

Results
-------

::

    fqu_tile  setup WNS (ss) 47.9 ps   TNS 0.0 ps   cells 43029   cell area 6752.4 um2
    fqu_top   setup WNS (ss) -0.3 ps   TNS -0.3 ps  cells 35651   cell area 6504.4 um2
    fqu_top   [INFO GRT-0018] Total wirelength: 649074 um   routing overflow 0

The tile's worst paths end in the setup unit's third stage
(``u_setup.s3_larger``, +52 ps after detailed placement, 16 gate levels with
two fanout buffers of 29 and 40 loads). The top's worst path is the merge's
record loop into ``u_merge.leader_key``.

Both levels are within 5% of the period, so the RTL needs no change for
placement timing. Hold, clock trees and routing were not run.

Checks
------

``signoff run signoff/fqu_tile.toml --early build/fqu_tile/4_place.odb``
passed lock, placement (taps), exceptions, constrained and sdc. The floorplan
check passed utilization, aspect, pin side, layers and SLVT share, and failed
its scan-enable item: repair buffered the scan enable, and the check looked
only for a direct connection.
