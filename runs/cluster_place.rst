Cluster placement on the clock tree views
=========================================

The cluster is placed (``make cluster-place``) with the eight tiles read from
views that are written after the tile's clock tree is built
(``runs/tile_cts.rst``). The cluster's own flops are stitched into chains 32
to 35 after global placement. The cluster clock is ideal, and the tile views
carry the tiles' own clock tree path.

Tile views
----------

The earlier views came from the placed tile without a tree. Their clock pin
carried 322 fF and a clock tree path of 572 to 1,089 ps at SS, and every path
into and out of the tiles failed::

   worst slack max -225.85
   worst slack min -534.24
   tns max -3611.23

The views from the tree database carry 14.0 fF on ``clk`` and a clock tree
path of 166.5 to 231.8 ps at SS. The same placement script now reads::

   worst slack max 51.91
   worst slack min -9.55
   tns max 0.00

Clock latency
-------------

With an ideal clock, OpenSTA takes the model's clock tree path out of the
tile's arcs. The clk to ``tok_out_data[8]`` arc of 326.5 ps at SS (342.8 ps
after the late derate) is reported as 111.0 ps, which is 342.8 ps less the
231.8 ps maximum clock tree path. The tile registers are therefore at zero
latency like the band registers, and the ideal clock without latency is the
fair comparison before the cluster's tree. The figures in this record are
taken without latency.

A run with the tiles' insertion delay (199.1 ps at SS, 122.4 ps at FF) set on
the cluster clock and zero on the tile clk pins put the band registers that
much after the tile registers. It read hold -119.3 ps on every tile output
port register, which the built tree will not show, so that latency is not
kept in the flow.

Note that with both corners loaded, OpenSTA takes the slow view's clock tree
path at the fast corner too (``macro clock tree delay 231.8`` on a fast hold
path). Hold at FF on the tile paths is pessimistic by about 60 ps in this
session.

Scan chains
-----------

The reset synchroniser's two stages are one unit in the stitch, so they
stay next to each other on a chain and no chain ends on the first stage.
They are the last two flops of chain 33, which ends on the second stage.

::

   scan chain 32: 525 flops, ends in INVx2_ASAP7_75t_L
   scan chain 33: 527 flops, ends in INVx2_ASAP7_75t_L
   scan chain 34: 526 flops, ends in BUFx2_ASAP7_75t_L
   scan chain 35: 526 flops, ends in BUFx2_ASAP7_75t_L

The tile still stitches its four chains with the same script, and
``tests/run_tile_checks.sh`` reports ``0 missed``.

Results
-------

=========================================  ================  ===============
Figure                                     Views before CTS  Views after CTS
=========================================  ================  ===============
setup WNS, SS (ps)                         -225.9            +51.9
setup TNS, SS (ps)                         -3,611.2          0.0
hold WNS, FF (ps)                          -534.2            -9.6
worst setup, paths out of the tiles (ps)                     +249.8
worst setup, paths into the tiles (ps)                       +354.6
worst hold, paths out of the tiles (ps)                      +3.2
worst hold, paths into the tiles (ps)                        +138.1
=========================================  ================  ===============

The worst setup path lies in the band (``u_xbar.u_input4.buffer_valid[0]``
to ``u_xbar.u_output4.out_data[0]``). Every hold miss comes from an input
port with a zero minimum delay (``cluster_id``, ``link_in1_data``,
``scan_in[34]``) on the ideal clock. No hold repair is run before the tree.

The cluster's own cells number 11,057 (1,680 um2) without taps and fill 15%
of the row area, channels included. With the tiles, the placed area is
49,980 um2 (81% of the core). The die is 275.62 x 227.88 um.
``build/dfc_cluster/3_place.png`` was drawn again from this placement.

Outline
-------

The floorplan rounds each tile pitch up to a multiple of the 8.64 um strap
pitch with at least 3 um of channel. For the 64.80 x 92.88 um tile this gives
pitches of 69.12 x 103.68 um and channels of 4.32 x 10.80 um, and the die
comes out at 275.62 x 227.88 um (1.21:1). The tile's outline was derived for
10.8 um channels, and rounding its width to 66.96 um (pitch 77.76 um) would
give about 1.33:1 at about 56% tile utilization instead of 59%. The tile
outline is left as derived, and the aspect ratio stays within the floorplan
check's 1.2 to 1.4.

Not checked
-----------

- The cluster has no clock tree yet, so the balance of the band registers
  against the tile registers is not measured.
- Hold at FF on the tile paths is read with the slow view's clock tree path
  (see above). A session with the fast view alone was not run.
- The shift mode is not timed in the flow.
- ``signoff run --early`` on ``3_3_place.odb`` gave SIGNOFF PARTIAL with
  lock, placement, exceptions, constrained and sdc passed. It does not judge
  slack.
