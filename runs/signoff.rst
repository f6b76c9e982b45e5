Sign-off of the first full pass
===============================

``signoff run`` was run in full on both levels: on the routed tile of run
route2 (``signoff/dfc_tile.toml``) and on the routed cluster of run crt2
(``signoff/dfc_cluster.toml``), each in the func and shift modes at SS, TT
and FF, with the power workload set to the bench run ``peak_workload``
and, for the cluster, the IR sources at the 20 bumps. Both were run with
``--record``, which wrote ``runs/signoff.csv``. Every failing item stands in
``signoff/pending`` with its figure and cause.

Tile (route2)
-------------

The first run failed on three configuration items, which were mended before
the run that counts: the power workload was given as ``peak_workload`` where
signoff names the run ``test=peak_workload,seed=1``, and the unread-input
allowance named a range (``tok_in_data[47:39]``) where each bit must be
named. ``cfg_data[31]`` was found unread too, because bit 31 is reserved in
the template word and ignored in the init word. It is now listed with that
reason. With the pending rows the tile ends::

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        23 of 30 items passed
   SIGNOFF OPEN dfc_tile (not signed off): 25 passed; open: slack, electrical

==========================  ===========================================
Figure                      Value
==========================  ===========================================
setup slack, SS             -7.7 ps (30 endpoints, port inputs)
hold slack, FF              -11.6 ps (26 endpoints, port inputs)
clock latency, SS           232.5 ps (BUFx2 on clk)
clock skew                  51.4 ps
port skew                   15.9 ps
clock slew at TT            36.5 ps
power at TT, peak workload  6.07 mW (0.043 mW leakage)
IR drop                     0.245% (1.7 mV), limit 0.6%
cell area                   3,977 um2 in a 5,683 um2 core
wire length                 172,020 um
==========================  ===========================================

DRC, LVS, routing, gate simulation of all twelve bench runs, equivalence,
crossings and mutants pass.

Cluster (crt2)
--------------

A partial run on the trial route crt1 had found a buffer and a net of one
name, slew misses, unbuffered ports and the clock slew of four band
registers (Cluster routing). On crt2 the run found::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 30 pins over; worst place1856/Y 0.3906 ns (at most 0.32)
           fail port_buffers: 33 ports meet logic with no buffer or pad between
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.027974 ns (at least 0), u_xbar.u_input5.buffer_valid[0] ... to u_xbar.u_output4.out_data[46]
   FAIL  macros       6 of 7 items passed
           fail lef/dfc_tile: 8 differences from the LEF that the layout was made with
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 65.975 ps (at most 60), u_xbar.u_input3.buffer_data1[39]$_DFF_P_/CLK; 4 of 2104 pins over

With these items in ``signoff/pending`` a second run ends::

   SIGNOFF OPEN dfc_cluster (not signed off): 25 passed; open: macros, slack, clocks, electrical, levels

Hold passes at every corner and in both modes at this level, where the tiles
are timed by their Liberty. DRC (15 minutes), LVS, routing, gate simulation,
equivalence, crossings and mutants pass, and ``levels`` is open because the
tile's run is.

==========================  ===========================================
Figure                      Value
==========================  ===========================================
setup slack, SS             -28.0 ps (12 band endpoints)
hold slack                  +5.8 ps
clock latency, SS           496.0 ps (band registers)
clock skew                  43.1 ps (band registers)
port skew                   26.9 ps
clock slew at TT            66.0 ps
power at TT, peak workload  56.0 mW, of which 48.5 mW in the tiles
IR drop, bumps as sources   0.98% (6.9 mV) on VSS, 0.76% on VDD; limit 1.8%
all levels' cells           161,592
wire length                 253,347 um
==========================  ===========================================

Project checks
--------------

==========================  ======================================  =========
Check                       Result on route2 and crt2               Verdict
==========================  ======================================  =========
flat timing, func, SS       setup -28.0 ps, hold -11.3 ps           miss
flat timing, func, TT       hold -4.3 ps                            miss
flat timing, func, FF       hold -3.3 ps                            miss
flat timing, shift          met at SS, TT and FF                    pass
skew, SS                    94.6 ps over 55.6 ps                    miss
skew, FF                    51.4 ps                                 pass
routed layout, tile         no signal above M6, all placed          pass
routed layout, cluster      no signal above M7, tiles R0 on grid    pass
SLVT share                  0% at both levels                       pass
==========================  ======================================  =========

The cluster scan shift (all 36 chains, with the routed tile's netlist) and
the tile scan shift (routed tile) pass, as does the four-state reset
simulation. Each check was seen to fail on its bad inputs on the final
layout::

   tests/run_routed_checks.sh
   ok    scan_shift_cluster (pass)
   ok    scan_cluster_tiles_swapped (fail)
   ok    routed_tile (pass)
   ok    routed_tile_m7_wire (fail)
   ok    routed_tile_unplaced (fail)
   ok    routed_tile_unrouted (fail)
   ok    routed_cluster (pass)
   ok    routed_cluster_m8_wire (fail)
   ok    routed_cluster_tile_rotated (fail)
   0 missed

   tests/run_flat_checks.sh
   MISS  flat_timing (wanted pass, see build/checks/logs/flat_timing.log)
   MISS  clock_skew (wanted pass, see build/checks/logs/clock_skew.log)
   ok    flat_period (fail)
   ok    flat_nomatch (fail)
   ok    flat_spef_drop (fail)
   ok    flat_missing (fail)
   ok    tile5_clock_late (fail)
   ok    tile_clock_late (fail)
   2 missed

The two misses are the design's, listed above, not the checks'.

The flat hold misses are on paths from the tiles' output registers into the
crossbar's port registers. The cluster's own timing does not see them,
because it reads the tile's Liberty, whose clock tree path is the mean of
the tile's registers.

Not run
-------

- ``make signoff`` in one piece from a clean checkout. The stages were run
  one by one in this workspace.
