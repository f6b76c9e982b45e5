Cluster routing
===============

The cluster is routed from its clock tree database (``make cluster-route``,
``flow/dfc_cluster/route.tcl``) on M2 to M7 for signals and M4 to M7 for the
clock, with every layer derated by a quarter. Over the tiles only M7 is free,
and M8 and M9 carry the power straps alone. Slew and capacitance are repaired
on global-route parasitics, then setup and hold, and the detailed router runs
on nine threads. ``make cluster-final`` (``flow/dfc_cluster/finish.tcl``)
places fillers, extracts, reports, and streams the GDS with the tile's own
GDS merged in.

Trial on the early tile views (crt1)
------------------------------------

The first routing used the tree built on the tile views from the tile's tree
database. It had no overflow, and the detailed router, on four threads, went
from 7,425 markers after iteration 0 to none in 60 minutes::

   [INFO DRT-0199]   Number of violations = 7425.
   [INFO DRT-0199]   Number of violations = 1668.
   [INFO DRT-0199]   Number of violations = 1286.
   ...
   [INFO DRT-0199]   Number of violations = 0.

A ``signoff run --only`` of everything but the function, drc and lvs groups
on this trial found what the final run had to mend:

- A delay buffer and a net of the same name (``band_clk_delay2361``), because
  ``insert_buffer`` numbers both from one counter. Yosys then refused the
  netlist, which stopped structure, crossings, power and ir, and 12 nets of
  the delay chain showed no parasitics. The nets now take a name of their own.
- 225 pins over the 320 ps slew limit at SS (worst 602 ps), with no electrical
  repair after placement. ``repair_design`` now runs at global route.
- Four band registers at 62.2 ps of clock slew at TT, over the 60 ps limit.
  The band's tree now clusters at most 16 sinks within 30 um, which the tree
  builder reports as possibly worse than its automatic clustering.
- 32 ports that meet logic with no buffer. ``buffer_ports`` in the route step
  stops with a floating point exception in the detailed placer
  (``Opendp::pointOffMacro``), so this is still open.
- The tile abstract in the database is the early one, whose obstructions end
  11 nm and 49 nm short of the routed tile's at the left and right edges, so
  ``macros`` reports the routed tile's LEF as different.
- Setup at SS missed by 6.1 ps on a band path (``u_link_in1`` buffer valid to
  ``u_output4`` data, 15 loads on a QN), and hold in shift at FF by 1.1 ps
  from ``scan_in[3]`` to ``u_tile0``.

Final run on the routed tile's views (crt2)
-------------------------------------------

The tree was built again on the views of the routed tile (run route2, 201.4 ps
of insertion at SS and 124.1 ps at FF with no driver on clk), which again took
13 delay buffers on the band side and left the tile registers 5.8 ps before
the band at SS and 7.7 ps after it at FF on placement estimates. At global
route, ``repair_design`` found 230 slew misses and inserted 50 buffers, and
hold repair 95 buffers. The detailed router, on nine threads, went from
7,230 markers to none in 26 minutes. Extracted, at SS and FF::

   band insertion delay slow 475.1
   band insertion delay fast 277.4
   tile clk pin slow u_tile0 245.6   ...   u_tile4 236.0
   worst slack max -27.97
   worst slack min 6.98

The worst setup paths run inside the band, from ``u_input5`` buffer valid
to ``u_output4`` data, launched at 541.0 ps and captured at 432.5 ps. The
band's own tree spreads its registers over 43 ps at SS (459.4 to 502.5 ps),
because the tree builder puts the 77 clock gates on a macro tree and gives
them delay chains of unequal length. With extracted wires the tile pins
arrived 20 to 35 ps earlier than the placement estimate had them, so the
tile registers sit 28.6 ps before the band's mean at SS (project skew script,
below), where the balance had aimed at 6 ps.

==============================  ============  =============  ==========
Figure                          crt1 (trial)  crt2 global    crt2 final
                                              route
==============================  ============  =============  ==========
setup WNS, SS (ps)              -6.1          +0.8           -28.0
hold WNS, FF (ps)               +0.6          +10.0          +7.0
band mean arrival SS/FF (ps)    470.4/272.9                  475.1/277.4
tile clk pins, SS (ps)          241.7-259.4                  236.0-249.9
router markers                  0                            0
==============================  ============  =============  ==========

Runs crt3 and crt4
------------------

Run crt3 is the cluster of run so1: ``make signoff`` on a clean checkout of
46f0a16, with crt2's steps. It came out different: -58.8 ps before repair
at global route where crt2 had -60.0, 6,877 markers after the first pass of
the detailed router (on eight threads, where crt2's ran on nine), none after
39 minutes, and setup -11.4 ps at SS instead of -28.0. The worst paths
are now clock-gate enables, the worst from ``u_input7`` buffer valid into
the enable of ``u_link_in0``'s buffer0 gate.

Run crt4 routes the tree database of run ccts4 (clock gates balanced, tile
branch on the extracted wire figures), through ``make signoff`` on a checkout
of bfe92bf into which ccts4's database and so1's tile and cluster front end
were copied (their inputs are unchanged, and so1's tile is byte for byte
route2's). ccts4 itself ran on crt2's band tree (Cluster clock tree). Its
detailed route went from 7,430 markers to none in 34 minutes on eight
threads.

From ``finish.tcl`` (SPEF at SS and FF) and ``signoff run``::

   crt3: band insertion delay slow 471.7, fast 275.5
         tile clk pin slow u_tile0 243.8 ... u_tile4 237.6
         worst slack max -11.36, worst slack min 7.96
   crt4: band insertion delay slow 440.9, fast 255.4
         tile clk pin slow u_tile0 254.3 ... u_tile4 240.3
         worst slack max -13.28, worst slack min -0.52

==============================  ============  ============  ============
Figure                          crt2          crt3 (so1)    crt4
==============================  ============  ============  ============
setup WNS, SS (ps), signoff     -28.0         -11.4         -13.3
hold WNS (ps), signoff          +5.8          +7.3          -1.7 (shift, FF)
band registers, SS (ps)         459.4-502.5   456.5-500.7   422.5-452.9
tiles' mean minus band's, SS    -28.6         -25.7         +12.5
tiles' mean minus band's, FF    -8.7          -6.6          +17.9
skew, all registers, SS (ps)    94.6          91.2          70.5
flat setup / hold, SS (ps)      -28.0/-11.3   -11.4/-10.2   -14.6/+20.9
flat hold, TT / FF (ps)         -4.3/-3.3     -4.0/-3.1     +12.7/+6.1
pins over the slew limit        30            25            21
clock slew at TT (ps)           66.0          62.5          63.2
unbuffered ports                33            33            25
router markers                  0             0             0
==============================  ============  ============  ============

The register and skew rows are from ``scripts/clock_skew.tcl`` and the flat
rows from ``scripts/flat_timing.tcl``, both on the two levels' final
netlists and SPEF.

The gate balancing took the band's spread from 44 to 30 ps and the cluster
skew from 91 to 70.5 ps, and the flat hold misses between the tiles and the
crossbar are gone at every corner. The worst setup paths, in crt3 and crt4
alike, are clock-gate enables: a gate's clock pin is reached about 75 ps
before its registers, and the enable logic from a band register takes
933 ps. The tile branch now comes 12.5 ps late at SS and 17.9 ps at FF: the
extracted wire figures were right for crt2's branch, but crt4's bottom row
routed 10 ps slower than crt2's, and the branch is balanced at SS only.
That lateness is behind crt4's one hold miss, -0.4 ps at FF (-1.7 ps in
shift) from ``scan_in[1]``, which drives ``u_tile0/scan_in[1]`` with no
buffer.

Not checked
-----------

- The ECO stage (``make cluster-eco``) has not been run, for the reason given
  in the tile routing record.
- The tile branch is balanced on placement estimates, at SS only. A pass on
  the routed clock, or a balance between the SS and FF offsets, is needed to
  take out crt4's 12.5 ps at SS and 17.9 ps at FF.
- The clock-gate enable paths (-13.3 ps) have not been worked on: the gates
  could be placed nearer their enable logic, or their clock pins reached
  later than the tree's other sinks.
