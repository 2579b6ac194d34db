Tile synthesis: mapping script and register file size
======================================================

The first synthesis of the full tile, at ENTRIES = 16 with the first mapping
script (ABC delay mapping with no target), gave 56,628 cells and
7,072 um2, with 8,116 flip-flops. That is more than twice the estimate of
25,000 cells. The setup unit's products and rounders, the register file's
read ports and the return stage's slots account for most of it.

Mapping
-------

We synthesized the same RTL (ENTRIES = 12) with three ABC scripts and timed
each netlist in OpenSTA at SS with the tile's functional SDC, ideal clocks
and no wires.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Area (um2)
     - Worst slack (ps)
   * - ``dch; map`` (delay, no target)
     - 61,335
     - 7,605
     - +185
   * - ``dch; map -D 650``
     - 48,372
     - 6,175
     - +36
   * - ``&if -g; &synch2; &nf -D 650``
     - 44,527
     - 6,198
     - +145

The third script keeps the timing margin of the first at the area of the
second, so ``flow/synth.tcl`` uses it. Its worst path at synthesis ends in
the setup unit's third stage (``u_setup.s3_larger``).

Register file size
------------------

ENTRIES moves the register file's flip-flops and its four read multiplexers.
Counts from ``flow/synth.tcl`` with the chosen script:

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Area (um2)
     - Flip-flops
   * - 16
     - 46,761
     - 6,595
     - 8,210
   * - 12
     - 44,527
     - 6,198
     - 7,532

Every allowed value is above 25,000 cells, so we set ENTRIES = 12, the
nearest. The tile's unit bench holds two cycles per lane at p <= 4 and eight
at p = 16 with 12, 16 and 24 entries. At 12 there is no spare entry while the
setup pipeline (12 stages) is full, so a longer setup pipeline would need
more.

Not done: a breakdown of the remaining cells against the estimate, and
reductions of the setup unit's area, which is the largest part.
