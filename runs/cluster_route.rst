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

Not checked
-----------

- The ECO stage (``make cluster-eco``) has not been run, for the reason given
  in the tile routing record.
- The tile branch was balanced on placement estimates only. A second pass
  on the routed clock is needed to take out the 28.6 ps at SS.
