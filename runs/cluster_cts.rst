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

Clock gate balancing and the tile branch on extracted wire figures (run ccts4)
------------------------------------------------------------------------------

The routed cluster of run crt2 showed two faults of the tree above, measured
with the cluster's SPEF at SS:

- The band registers spread from 459.4 to 502.5 ps. Grouped by the clock gate
  in front of them, the groups' means ran from 460 to 502 ps, because the
  gates' clock pins themselves were reached after 16 to 21 buffers, at 384 to
  440 ps. The placement estimate of each group's mean was 1 to 9 ps above the
  routed one, in the same order, so the spread can be mended before routing.
- The tile branch was 29 ps faster once routed than its placement estimate
  (leaf outputs at 290 ps estimated, 263 ps routed for u_tile0), so the tiles'
  registers came 28.6 ps before the band. The branch's eight long nets, as
  extracted, have 23.2 ohm and 0.119 fF a micron over their 762 um, against
  M5's 19.3 ohm and 0.172 fF that the estimate used. Estimated with the
  extracted figures, the branch's pins came within 2 ps of the routed ones,
  while the band, whose nets are short and crowded, was best estimated with
  M5's.

``cts.tcl`` now does both:

- **Gate balancing.** For each of the 77 clock gates, the registers behind it
  (through its buffers) form a group. A gate whose group's mean at SS is
  early gets a buffer in front of its clock pin, and its buffers, at most two,
  are sized together (BUFx2 to BUFx10) to bring the mean nearest the target.
  A buffer adds 13 to 24 ps. The first round aims at the latest gate; the
  three later rounds at the latest gate without buffers, since buffers on one
  gate also load its tree's net and move its neighbours.
- **Tile branch.** The band's mean is estimated with M5's figures and the
  tile pins with the extracted ones, and delay buffers are added on the early
  side until the two are within 6 ps at SS.

On crt2's band tree, run ccts4 gave the lines below. Run so1 rebuilt that band
tree with the same log apart from the tile abstract it read (the early one,
as the Makefile gives; crt2's step had read the routed tile's)::

   clock gates: 77, registers' means at SS from 270.3 to 311.6 ps
   clock gate balancing, round 1: 74 gates tuned, 66 buffers; registers' means at SS from 295.5 to 324.7 ps
   clock gate balancing, round 2: 48 gates tuned, 89 buffers; registers' means at SS from 303.5 to 322.7 ps
   clock gate balancing, round 3: 43 gates tuned, 89 buffers; registers' means at SS from 303.5 to 324.7 ps
   clock gate balancing, round 4: 42 gates tuned, 89 buffers; registers' means at SS from 303.5 to 322.7 ps
   tile registers against band, slow, 9 delay buffers on the band side: -0.0 ps
   tile registers against band, fast: 16.3 ps

(the means are before the band's delay buffers). The rounds stop near 19 ps
because the gates that are 4 to 7 ps early take no buffer, one that is 14 ps
early could not take a second, and each round's changes move the others by a
few picoseconds. The step took about 30 minutes, most of it in the sizing
trials.

=============================  ==============  ==============
Figure                         crt2, so1       ccts4
=============================  ==============  ==============
band mean arrival, SS (ps)     480.8           445.1
band mean arrival, FF (ps)     279.1           256.1
band delay buffers             13              9
gate delay buffers             0               89
setup WNS before repair (ps)   -32.6           -33.6
hold WNS before repair (ps)    -110.5          -78.4
hold buffers                   1,370           1,581
setup WNS after repair (ps)    +2.2            +2.4
hold WNS after repair (ps)     +8.2            +8.5
=============================  ==============  ==============

All figures are placement estimates, after repair unless marked. The tiles
come 16.3 ps after the band at FF on the estimates, because the branch is
balanced at SS only and its wires scale less between corners than the
band's cells. The routed results are in Cluster routing.
