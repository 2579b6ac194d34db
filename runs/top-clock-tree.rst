Top clock tree
==============

The top's clock tree stage (``flow/fqu_top/5_cts.tcl``, commit 4047bfd) ran
on the placed top with the routed tile's views. It builds band trees for the
top's registers with each clock gate's fanout split to 24 registers, a trunk
of its own to the eight tile clock pins balanced to the tiles' insertion
delay from their Liberty, and hangs the SRAM clock pins on the band's tree
ahead of the band registers (finding B1).

::

    band registers (ss)  572.5 ps mean
    tile clock pins (ss) 332.3 to 357.9 ps, insertion 222.0 ps, band offset +5.3 ps
    band registers (ff)  346.0 ps mean
    tile clock pins (ff) 205.4 to 228.2 ps, insertion 135.9 ps, band offset -6.7 ps
    sram clock (ss)      leads of 41.9 to 74.3 ps over the band registers
    sram clock (ff)      leads of 28.5 to 43.4 ps
    sram input hold (ss)  43.00 ps     sram output hold (ss) 93.85 ps
    sram input hold (ff)   7.26 ps     sram output hold (ff) 126.97 ps

Both bounds of the SRAM lead hold at both corners: the inputs keep their
hold with the lead, and the read data still meet hold at the capturing
registers at SS.

After the tree and repair at SS and FF::

    setup WNS (ss) -53.1 ps   TNS -1388.6 ps
    hold WNS (ff)  -2.9 ps    TNS -6.2 ps
    cells 45562   cell area 7576.4 um2
    scan chains 4 to 6 of 3487, 3488 and 3488 flip-flops, chain 7 of 86

The setup misses were taken into routing, whose repair runs at global route.
The top's routing had not finished when this record was written, so there is
no routed top, GDS or sign-off run yet.
