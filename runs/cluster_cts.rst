Cluster clock tree
==================

The cluster's clock enters at core_clk (or scan_clk in shift), passes the
clock mux and must reach two kinds of sink: the band's registers, nearly all
of them behind the 77 clock gates of the crossbar, and the clk pins of the
eight tiles, behind which each tile's own tree adds its insertion delay
(205.3 ps at SS and 126.3 ps at FF on the views from the tile's tree
database). The band registers must be clocked with the tile registers, not
with the tile pins.

The tree is built in two sessions (``make cluster-cts``). The first
(``flow/dfc_cluster/cts_band.tcl``) disconnects the tile clk pins and builds
the band's tree with the tree builder. The second
(``flow/dfc_cluster/cts.tcl``) reconnects them through a hand-placed H-tree
and adds delay buffers on whichever side is early, until the mean of the tile
registers (pin arrival plus the tile's insertion delay, read from the file
that the tile's view step writes) meets the mean of the band registers at SS
within 6 ps. Setup and hold are then repaired as in the tile.

Tree builder alone
------------------

The first run gave the tree builder the whole net. It reads the tiles' clock
tree path from their Liberty as insertion delay, and put the tiles and all
77 clock gates on one macro tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 85 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2 sinks.

It then gave each gate a chain of delay buffers to match the tiles, and the
chains differed. At FF the clock reached ``u_input1.u_buffer0_gate`` after 14
delay buffers and 261.6 ps, and ``u_id_gate`` after 18 and 360.6 ps. The tile
clk pins spread from 264.9 to 331.3 ps at SS. Hold repair had to insert 2,218
buffers for 1,106 endpoints (-179.5 ps worst) and the band's mean arrival was
509.4 ps at SS.

Tile branch by the tree builder
-------------------------------

Built with ``-clk_nets`` on a net of its own, the tile branch got three
buffers, and the SS and FF offsets differed by 38 ps because its long wires
do not scale with the corner as the band's cells do. After repair and
legalization its eight pins spread from 251.5 to 443.7 ps at SS. A second
``clock_tree_synthesis`` in the same session stops with CTS-0065, hence the
two sessions.

Hand-placed H-tree
------------------

The tile pins sit on the tiles' lower left corners, so a buffer is placed
beside each pin (in the band for the bottom row, in the channel between the
rows for the top row), one between each pair of columns, one at the middle
of each row, and the root in the middle vertical channel, equally far from
both row buffers. A feed buffer halfway down the channel joins it to the
clock mux. With the early tile views (run ccts3)::

   tile registers against band, slow, no delay buffers: 207.1 ps
   tile registers against band, slow, 13 delay buffers on the band side: 1.0 ps
   tile registers against band, fast: 11.5 ps

=============================  ==============  ==============  ================
Figure                         Tree builder    Builder branch  H-tree (ccts3)
                               (ccts1)         (ccts2)
=============================  ==============  ==============  ================
band mean arrival, SS (ps)     509.4           564.5           480.8
band mean arrival, FF (ps)     299.2           322.4           279.1
tile clk pins, SS (ps)         264.9 to 331.3  251.5 to 443.7  274.2 to 274.5
tile clk pins, FF (ps)         155.4 to 208.1  143.8 to 305.1  162.6 to 162.8
hold buffers                   2,218           2,269           1,372
setup WNS after repair (ps)    -3.5            -34.7           +2.2
hold WNS after repair (ps)     not reported    -11.9           +8.2
=============================  ==============  ==============  ================

ccts1 is before the reports were fixed, so its pin figures are from a run of
the tree alone without repair. With the pins at 274.5 ps and the tile's
205.3 ps, the tile registers are at 479.8 ps at SS against the band's
480.8 ps, and at 289.1 ps at FF against 279.1 ps.

Not checked
-----------

- These runs used the tile views from the tile's tree database. The tree is
  balanced again on the routed tile's views, which is the run that counts.
- The link input registers are clocked 48 ps after the band's mean at FF
  and took seven hold buffers on each bit. The spread of the band's own
  registers is measured by the project's skew script on the final layout.
