Tile ECO and third sign-off run
===============================

The second run left two setup misses at SS of 1.1 and 0.4 ps, both from
``u_queue.read_pointer[0]`` into ``u_setup.s1_sum[41]`` through the input
queue's read multiplexer. We fixed them on the routed database instead of
routing again: the ECO stage (``flow/fqu_tile/8_eco.tcl``, commit f87bc7a)
reads the finish stage's extraction and moves the cells of the failing paths
from LVT to SLVT with ``flow/slvt_swap.tcl``. SLVT cells share the LVT
footprints and pins, so no wire changes and power recovery, which resizes,
is left out.

::

    slvt swap: 39 cells to SLVT, 0.1 % of 49708 cells (cap 25 %)

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
     - SLVT cells
   * - after finish (second run)
     - -1.1
     - +3.7
     - +18.8
     - 0
   * - after the ECO (third run)
     - +28.6
     - +3.7
     - +8.6
     - 39

The swapped cells sit in the read multiplexer that many of the setup unit's
first-stage paths share, so the worst slack moved to another path.

The third full run (``signoff run signoff/fqu_tile.toml --record``) passed
every check but one, and recorded the figures in ``runs/signoff.csv``::

    OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                       feed_valid, ret_ready
    figures: power_mw=5.5514 setup_slack_ns=0.028561 hold_slack_ns=0.003746
             cell_area_um2=7397.98 wire_length_um=2.1773e+05

A second ECO that buffered the two inputs beside their pins was tried and
stopped: after ``global_route -end_incremental`` the detailed router took up
every net again and had not finished after half an hour on a loaded machine.
Port buffers belong in the placement stage, ahead of the clock tree, and are
the next change to the tile's flow.

Not checked here: the tile's Liberty views still come from the database
before the ECO, whose port arcs the swap does not touch.
