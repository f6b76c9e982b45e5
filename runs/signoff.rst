Sign-off
========

``signoff run`` was run in full on both levels, in the func and shift modes
at SS, TT and FF, with the power workload set to the bench run
``peak_workload`` and, for the cluster, the IR sources at the 20 bumps:

- first on the stages run one by one (tile route2, cluster crt2), where the
  configuration was mended (below);
- then by ``make signoff`` on a clean checkout of 46f0a16 (run so1: tile
  so1, identical to route2, and cluster crt3), which rebuilt both levels
  from the RTL, signed both off and ran the project's checks;
- then by ``make signoff`` on a checkout of bfe92bf (run so2), which
  routed, finished and signed off the cluster (run crt4) from the tree
  database of run ccts4. ccts4 ran bfe92bf's ``cts.tcl`` in the workspace on
  crt2's band tree, whose log matches so1's apart from the tile abstract it
  read; the tile and the cluster's front end are so1's, whose inputs that
  commit does not change.

- then by ``make signoff`` on a clean checkout of 2679538 (run r1), which
  rebuilt both levels with the global-route margins and the ECO stage;
- then with ``--record`` on r1's databases from a clean checkout of 706a573,
  whose bench carries the peak workload of e3edcfe, and by the release run
  (see the README).

``runs/signoff.csv`` is written with ``--record`` from the final databases:
the tile's row from r1 (rel11 and rel12 reproduced its figures and passed
``record``) and the cluster's from rel11 (see Release 1.1 below; rel12
passed ``record`` against it). Before release 1.1
both rows were r1's, with the pending rows that described them. In that run
``dfc_tile`` gave SIGNOFF PASS and ``dfc_cluster`` SIGNOFF OPEN, with only
the slew of 3 pins open. Earlier rounds recorded the figures of tile so1
and cluster crt4. Nothing
stands in ``signoff/pending`` since release 1.1; before it, every failing
item stood there with its figure and cause.

Release 1.1 (run rel12)
-----------------------

``make signoff`` on a fresh clone of 3d06c67 with an empty ``build/`` took
6 h 25 min (15:22:01 to 21:47:07 UTC, 2026-12-24), the tile's detailed route
2 h 5 min of it, on the 15-core build machine with no other run beside it.
Its summary (``scripts/signoff_summary.sh``)::

   dfc_tile: SIGNOFF PASS dfc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   dfc_cluster: SIGNOFF PASS dfc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   project checks: all passed
   make: *** [Makefile:71: signoff] Error 1

The last line is the summary script's own miss: it compared the whole
verdict line with "SIGNOFF PASS" and returned 1 although both levels
passed (see the README's Release 1.1); it is fixed after the run. The
tile is rel11's (the same netlist, extraction and views): setup +4.3 ps,
hold +6.4 ps, 5.665 mW, ``record`` passed. The cluster is a layout of its
own from global route on (runs/closure.rst): setup +5.4 ps, hold +4.8 ps,
52.74 mW, worst slew 304.3 ps at SS, IR 4.16 mV (0.594%) on VDD and
3.83 mV on VSS at the bumps, cell area 1967.9 um2 (``record`` passed
against rel11's 1970.1), lines 205 of 205, branches 100 of 100, mutants
30 of 30 and 20 of 20, DRC on 128 of 638 windows (977 s).

First run for release 1.1 (rel11)
---------------------------------

``make signoff`` on a fresh clone of f26d5b1 with an empty ``build/`` took
5 h 53 min (07:49:47 to 13:42:33 UTC, 2026-12-24), the tile's detailed
route about 2 h of it, on the 15-core build machine with runs cr4 and cr5
beside it for part of the time. Its summary (``scripts/signoff_summary.sh``)::

   dfc_tile: SIGNOFF PASS dfc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   dfc_cluster: SIGNOFF FAIL dfc_cluster (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
   project checks failed: check-ir-cases

The cluster's two failures, as sign-off gave them: ``electrical``,
"nothing fails under the pending row dfc_cluster:electrical:slew/*:
remove the row" (every slew and capacitance item passed at SS, TT and FF
in both modes); ``record``, "cell_area_um2 1970.1, recorded as 1916.8
(within 38.3)". Its figures: setup +6.1 ps, hold +5.3 ps, 52.76 mW, IR
4.14 mV (0.591%) on VDD and 3.83 mV on VSS at the bumps, lines 205 of 205,
branches 100 of 100, mutants 30 of 30 and 20 of 20, DRC on 128 of 638
windows (903 s). The tile's: setup +4.3 ps, hold +6.4 ps, 5.665 mW, the
same as r1. ``check-ir-cases`` missed its one-bump case: the IR map
stopped with a ValueError on its 8-bit palette at 127.2 mV, before the
FAIL line that the case expects.

After the run, ``signoff/pending`` was emptied and ``signoff run
signoff/dfc_cluster.toml --record`` was run on rel11's ``build/`` from the
same clone: ``SIGNOFF PASS
dfc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
faults, record`` (``record`` is not compared in a run that writes it). Its
figures are the make run's, and ``electrical`` passed with nothing pending.

make signoff
------------

Run so1 took 3 h 16 min on this machine: the tile to its routed views in
1 h 14 min (its route 71 minutes on ten threads) while the cluster was
synthesized, placed and given its band tree on the tile's early views; then
the tile's sign-off beside the cluster's tree, route and GDS (47 minutes);
then the cluster's sign-off (21 minutes, 20 of them DRC) beside the
project's checks (1 h 14 min, most of it in the bad inputs of the flat and
routed checks). Its summary (``scripts/signoff_summary.sh``)::

   dfc_tile: SIGNOFF OPEN dfc_tile (not signed off): 24 passed; open: slack, electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   dfc_cluster: SIGNOFF OPEN dfc_cluster (not signed off): 24 passed; open: macros, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults
   project checks failed: check-clock-skew check-flat-cases check-flat-timing
   make: *** [Makefile:61: signoff] Error 1

``check-flat-cases`` fails because its list wants the design's own flat
timing and skew to pass, which they do not (Project checks, below); its bad
inputs all failed as they should. The tile scan shift and the SLVT share
on the final databases did not run in so1: they were recipe lines of
``signoff-checks``, which ``make -k`` skips once a prerequisite fails. They
are prerequisites now, and were run by hand on so1 and so2's databases::

   PASS scan_shift: all 4 chains return the shifted pattern
   PASS slvt_share: dfc_tile is within the SLVT limit
   PASS slvt_share: dfc_cluster is within the SLVT limit

Run so2 took 1 h 53 min from the cluster's route. Its summary::

   dfc_tile: SIGNOFF OPEN dfc_tile (not signed off): 24 passed; open: slack, electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   dfc_cluster: SIGNOFF FAIL dfc_cluster (not signed off): 24 passed; failed: slack; open: macros, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults
   project checks failed: check-clock-skew check-flat-cases check-flat-timing

Tile (route2, so1)
------------------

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
crossings and mutants pass. Run so1's tile is byte for byte route2's, and its
sign-off gave the same figures and verdict (24 passed; open: slack,
electrical).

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

Cluster (crt3, crt4)
--------------------

On crt3 (so1) the items of crt2 failed again, with other figures, and
setup moved from the band's data paths to clock-gate enables::

   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.011356 ns (at least 0), u_xbar.u_input7.buffer_valid[0]$_SDFF_PN0_/QN to u_xbar.u_link_in0.u_input.u_buffer0_gate.u_icg/ENA; 4 of 4956 endpoints miss
   SIGNOFF OPEN dfc_cluster (not signed off): 24 passed; open: macros, slack, clocks, electrical, levels

On crt4 (so2) hold failed at FF on one endpoint, which no pending row
covered::

   FAIL  slack        27 of 30 items passed
           fail hold/func/FF: -0.000357 ns (at least 0), scan_in[1] to u_tile0/scan_in[1]; 1 of 4955 endpoints miss
           fail hold/shift/FF: -0.001695 ns (at least 0), scan_in[1] to u_tile0/scan_in[1]; 1 of 4936 endpoints miss
           fail setup/func/SS: -0.013279 ns (at least 0), u_xbar.u_input4.buffer_valid[0]$_SDFF_PN0_/QN to u_xbar.u_input3.u_buffer1_gate.u_icg/ENA; 5 of 4956 endpoints miss
   SIGNOFF FAIL dfc_cluster (not signed off): 24 passed; failed: slack; open: macros, clocks, electrical, levels

The port drives the tile pin with no buffer, and the tiles' registers are
17.9 ps after the band's at FF (Cluster routing). The miss now stands in
``signoff/pending``. The runs with ``--record`` on the final databases
(bdecc86's pending rows) end::

   SIGNOFF OPEN dfc_tile (not signed off): 23 passed; open: slack, electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dfc_cluster (not signed off): 23 passed; open: macros, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

(``record`` is not applicable in a run that writes the record.)

==========================  ============  ============  ============
Figure                      crt2          crt3 (so1)    crt4 (so2)
==========================  ============  ============  ============
setup slack, SS             -28.0 ps      -11.4 ps      -13.3 ps
hold slack                  +5.8 ps       +7.3 ps       -1.7 ps
clock latency, SS           496.0 ps      493.0 ps      459.5 ps
clock skew (band)           43.1 ps       44.2 ps       30.4 ps
port skew                   26.9 ps       29.0 ps       18.2 ps
clock slew at TT            66.0 ps       62.5 ps       63.2 ps
pins over the slew limit    30            25            21
unbuffered ports            33            33            25
power at TT, peak workload  56.0 mW       56.0 mW       56.1 mW
IR drop at the bumps        0.98%         0.98%         0.93% (6.5 mV)
wire length                 253,347 um    253,337 um    253,554 um
all levels' cells           161,592       161,592       161,592
==========================  ============  ============  ============

DRC, LVS, IR, power, routing, gate simulation, equivalence, crossings and
mutants pass on all three; ``levels`` is open because the tile's run is.

Project checks
--------------

==========================  ==================  ==================  =========
Check                       route2 and crt2     so1 (crt3)          so2 (crt4)
==========================  ==================  ==================  =========
flat timing, func, SS       -28.0 / -11.3 ps    -11.4 / -10.2 ps    -14.6 / +20.9 ps
flat timing, func, TT       hold -4.3 ps        hold -4.0 ps        pass
flat timing, func, FF       hold -3.3 ps        hold -3.1 ps        pass
flat timing, shift          pass                pass                pass
skew, SS (limit 55.6 ps)    94.6 ps             91.2 ps             70.5 ps
skew, FF                    51.4 ps, pass       46.5 ps, pass       53.0 ps, pass
routed layout, tile         pass                pass                pass
routed layout, cluster      pass                pass                pass
SLVT share                  0%, pass            0%, pass            0%, pass
==========================  ==================  ==================  =========

Flat timing gives setup / hold slack; a negative figure is a miss.

The cluster scan shift (all 36 chains, with the routed tile's netlist) and
the tile scan shift (routed tile) pass, as does the four-state reset
simulation. Each check was seen to fail on its bad inputs on the final
layout; so1 and so2 printed the same lines::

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

In so1, as in crt2, the flat hold misses are on paths from the tiles'
output registers into the crossbar's port registers, because the tiles are
clocked before the band. The cluster's own timing does not see them,
because it reads the tile's Liberty, whose clock tree path is the mean of
the tile's registers. In so2 the tiles come after the band, and flat hold
is met at every corner.

Not run
-------

- Run so2 did not rebuild the tile, the cluster's front end or its tree; it
  took them from so1 and ccts4 (above).
- ``signoff run --release`` has not been run.
