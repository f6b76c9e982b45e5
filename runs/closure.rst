Closure round: outline, budgets, enables, ports and trees
=========================================================

Run so3 is ``make signoff`` from a clean checkout of commit 2f1613c, which
carries every change below except the bench's peak workload and test-mode
run, the shift handling of the flat timing check and the timing reports,
which landed after it started. The tile ran from synthesis to its routed
views in 1 h 19 min, its detailed route in 71 min on ten threads to 0
markers. The cluster's tree took 49 min and its route 30 min on eight
threads to 0 markers.

Two faults of ``make signoff`` showed up in so3. The tile's failing sign-off
stopped the make that also builds the cluster, so the cluster's route was
started twice, side by side, by the cluster's sign-off and by the project's
checks. The second route was stopped after 9 minutes, and its log is
interleaved with the first one's. The Makefile now keeps going past a
failing sign-off and runs the two last makes side by side only on a
finished cluster. The project's checks were then run by hand in the same
checkout (``make -k signoff-checks``).

Causes and fixes
----------------

Outline. The tile's floorplan derived its shape with 10.8 um channels, and
the cluster's floorplan rounded the tile pitch up to the 8.64 um strap pitch.
Both now read one set of pitch rules (``flow/common/outline.tcl``), with a
6.48 um strap pitch and a fixed 29.16 um band. At 8.64 um no tile at 58%
gives a cluster inside 1.25 to 1.35 under 66,000 um2. The tile comes out at
66.96 x 90.72 um and the cluster at 284.256 x 219.240 um (1.297). The band
holds its cells at 19.3%.

Tile port budgets. The flat cluster of run crt4 (``scripts/tile_budget.tcl``)
shows that a band register's token reaches a tile pin up to 3.6 ps before
the tile's mean register arrival at FF, so the minimum of 0 was close to
right, but that the latest input arrives 721 ps after it and the latest
output must leave by 629 ps. The budgets are now [-24, 741] ps in and
[-22, 650] ps out, a 20 ps margin. The port registers then had room for
their hold buffers, and the tile's port misses are gone.

Clock-gate enables. The crossbar input's buffer is written through a
registered pointer, and no gate enable contains an arbiter's grant (0 of 77,
from 44). The crt4 miss on the enable of ``u_input3``'s buffer gate is gone.

Ports and slew. ``buffer_ports`` runs at the cluster's placement, after the
scan chains are stitched and scan_en and test_mode are freed (133 input and
136 output buffers, no crash). Slew is repaired with a 25% margin at
placement and after both trees, and the band's leaf clusters are 12 sinks in
24 um.

Clock trees. The tile branch is balanced on the mean of its SS and FF
offsets. Nine delay buffers left the tiles 15.4 ps early at SS and 7.1 ps
late at FF on estimates, and the routed tiles came 0.3 ps after the band at
SS and 10.1 ps at FF. The tile's own tree was left as the flow's, after the
variants in the tile's clock tree record came out no shorter. Its insertion
from the first cell on clk is 194.9 ps at SS in the flat check, and the
tile's slow view gives 198.2 ps.

Tile abstract. The abstract's obstructions cover the whole outline on every
layer, and the abstract from the tree database and the routed one are
identical (same MD5, 7cf93137...).

Results
-------

=====================================  ===============================  ==============================
Figure                                 crt4 (cluster), so1 (tile)       so3
=====================================  ===============================  ==============================
Cluster outline                        275.62 x 227.88 um, 1.21:1       284.26 x 219.24 um, 1.297:1
Cluster die area (at most 66,000)      62,810 um2                       62,320 um2
Tile die area (at most 6,250)          6,019 um2                        6,075 um2
Tile setup at SS, sign-off             -7.7 ps (30 port inputs)         -10.5 ps (7 internal)
Tile hold, sign-off                    -11.6 ps at FF                   +5.3 ps at FF
Tile slew pins over 320 ps             14                               0
Tile clock slew at TT (at most 60)     passed                           46.7 ps
Tile insertion, slow view              201.4 ps                         198.2 ps
Tile power at TT                       6.07 mW                          5.98 mW (earlier workload)
Tile IR drop VDD / VSS                 0.245%                           0.221% / 0.309%
Cluster setup at SS, sign-off          -13.3 ps (gate enables)          -3.5 ps (2 endpoints)
Cluster hold, sign-off                 -0.4 ps at FF                    met
Cluster slew pins over 320 ps          21                               11
Cluster clock slew at TT               63.2 ps                          passed
Unbuffered cluster ports               25                               0
Tile abstract                          early and final differ           identical
Cluster power at TT                    56.1 mW                          56.3 mW (earlier workload)
Cluster IR drop VDD / VSS              0.93%                            0.649% / 0.661%
Flat setup at SS                       -14.6 ps                         -10.5 ps (tile internal)
Flat hold, SS / TT / FF                +20.9 / +12.7 / +6.1 ps          +18.5 / met / +5.3 ps
Skew, all registers, SS / FF           70.5 / 53.0 ps                   65.3 / 45.7 ps
Tiles' mean after band's, SS / FF      12.5 / 17.9 ps                   0.3 / 10.1 ps
Cluster hold buffers after the tree                                     1,617
=====================================  ===============================  ==============================

Sign-off on so3: dfc_tile FAIL only because its hold and slew pending rows
had nothing left under them, with one real miss, setup -10.5 ps. dfc_cluster
FAIL on setup -3.5 ps, 11 slew pins, ``levels`` (the tile), ``record``
(runs/signoff.csv still holds crt4's figures) and pending rows with nothing
left under them (hold, clock slew, port buffers, the abstract). The rows were
removed and the two misses updated.

The tile's setup path::

   262.5 ^ u_output.reserved_q[2]$_DFF_P_/CLK
   375.4 ^ place1743/Y (BUFx6f_ASAP7_75t_L)
   477.8 ^ place1742/Y (BUFx6f_ASAP7_75t_L)     102.4 ps on 12.0 fF
   957.5 ^ place1132/Y (BUFx3_ASAP7_75t_L)      138.1 ps on 25.5 fF
  1283.8 v t_operand_b_q[1]$_DFF_P_/D
  capture clock 206.9 ps, slack -10.5 ps

Global route had estimated it at -0.27 ps after repair.

Routed-database ECO
-------------------

The ECO stage (``flow/common/eco.tcl``) was run twice on so3's routed tile
with an added setup repair, in the workspace and not in the flow. Sizing
alone (run eco) took the tile from -10.5 to -1.2 ps with 6 cells upsized,
and sizing with buffering and a 5 ps margin (run eco2) to +1.1 ps with 14
cells upsized. Each keeps 26,472 to 26,492 nets' wires and routes 30 to 50.
Their detailed routes had 613 and 615 markers after iteration 1, about an
hour in, when this record was written, so neither reached a routed result,
and the stage stays outside the flow.

Not run or not checked
----------------------

- The new peak workload (every context ready, 23.25 ready contexts per
  tile) landed after so3 started. Sign-off's power and IR figures above come
  from the earlier workload. The function checks on the final RTL with the
  new bench pass (bench, coverage, mutants 30 of 30).
- The flat shift check in so3 ran before the SE handling landed, so its
  shift figures cover the ports only.
- ``make handoff``'s timing reports and pin table were not run on so3.
- No second ``make signoff`` from a clean checkout of the last commit.

Run r1: margins at global route and the ECO stage
=================================================

Run r1 is ``make signoff`` on a clean clone of commit 2679538, on a newer
build machine, where the tile ran from synthesis to its tree in 4 minutes
and its detailed route took 85 minutes on ten threads, and the cluster's
tree 50 minutes and its route 39 minutes on eight.

Causes and fixes
----------------

Setup after routing. In so3 global route estimated the tile's worst path
at -0.3 ps after repair and sign-off read -10.5 ps, and the cluster lost
6.2 ps on its decoder path. Both levels now repair setup at global route
to a margin (12 ps in the tile, 10 ps in the cluster). The tile's
global-route slack after repair was +10.9 ps, and the cluster's +1.5 ps.

ECO stage. The routed database is extracted in a session of its own, and
the ECO session repairs what the extracted timing still misses, keeps
every other net's wires and routes only the nets that it changed, with the
clock nets' rule taken off for the route. It is now a flow stage at both
levels, ahead of the GDS.

=========================================  ==========================  ==========================
ECO on the routed database (run r1)        dfc_tile                    dfc_cluster
=========================================  ==========================  ==========================
Misses before, extracted                   setup -5.8 ps, 2 endpoints  13 pins over 320 ps
                                           (t_operand_b_q[1])          (worst 483.6 ps)
Repair                                     2 cells upsized             1 cell upsized, 21 buffers
Nets routed again / kept                   21 / 26,518                 50 / 13,631
Markers after iteration 0, at the end      221, 0 after 5 iterations   1,804, 0
Detailed route time (ten, eight threads)   3 min 44 s                  10 min 45 s
After, sign-off                            setup +4.3 ps, hold +6.4    3 pins over (339.8 ps)
=========================================  ==========================  ==========================

Slew. The second slew round at the cluster's global route found 12 pins
over the limit again once the repaired nets had been rerouted, and left one
(u_xbar.u_input7.port_data[26] at 380 ps on estimates). The ECO buffered or
resized 29 nets, that pin's among them. Three drivers in the band
stay over it: an INVx2 (``_15898_``, 48 fF of wire to u_tile7) and two
BUFx3 (``place2002``, ``place2021``, 67 to 68 fF to the four far tiles),
which repair_design did not resize. They stand in ``signoff/pending``.

Skew. The routed tiles' clock pins are 12.5 ps earlier in the far row
than in the near row at SS, while the tree's estimates put all eight pins
within 0.2 ps of each other. The branch is symmetric in shape, cell and
length, but the near row's nets run through the band and carry more
capacitance once extracted (the row net 20.8 fF against 16.3 fF, the pair
nets 8.5 and 11.0 fF against 7.0 and 7.1 fF). With each tile spreading its
registers over 45.2 ps, the skew over the cluster is 60.2 ps at SS. A
balance of the tile's own clock gates was tried on the tree database: the
gates' means spread from 233 to 271 ps at SS on estimates, every register
sits behind a gate, and the gates' own registers lie within 2 ps. Raising
the early gates only as far as the 200 ps insertion budget allows (the
mean up by 1 ps, since the slow view gives 198.6 ps) moved the earliest
gate from 233.0 to 236.4 ps after three rounds, so it was not kept. The
next fix is on the cluster's branch: balance its rows on extracted
parasitics, or route the branch nets with a rule that keeps their
neighbours away.

Results
-------

=====================================  ==============================  ==============================
Figure                                 so3                             r1
=====================================  ==============================  ==============================
Tile setup at SS, sign-off             -10.5 ps (7 internal)           +4.3 ps
Tile hold, sign-off                    +5.3 ps at FF                   +6.4 ps
Tile insertion, slow view              198.2 ps                        198.6 ps
Tile power at TT                       5.98 mW (earlier workload)      5.55 mW (chained workload)
Cluster setup at SS, sign-off          -3.5 ps (2 endpoints)           +3.4 ps
Cluster hold, sign-off                 met                             +6.0 ps
Cluster slew pins over 320 ps          11                              3
Cluster power at TT                    56.3 mW (earlier workload)      51.9 mW (chained workload)
Flat timing, every corner and mode     setup -10.5 ps at SS            met
Skew, all registers, SS / FF           65.3 / 45.7 ps                  60.2 / 46.3 ps
Far row against near row, SS           16 ps earlier                   12.5 ps earlier
Tiles' mean after band's, SS / FF      0.3 / 10.1 ps                   3.4 / 12.6 ps
Router markers, both levels            0                               0
=====================================  ==============================  ==============================

Attempts on the open items
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Attempt, run
     - Result
   * - Cluster slew at SS
     - repair at placement and after both trees with 25% slew and 20% cap
       margins, leaf clusters of 12 sinks (so3)
     - 11 pins over
   * - Cluster slew at SS
     - second slew round on the rerouted nets at global route (r1)
     - 12 found, 1 left at global route
   * - Cluster slew at SS
     - repair_design in the ECO on extracted parasitics, changed nets routed
       again (r1)
     - 3 pins over, worst 339.8 ps
   * - Skew over all registers at SS
     - tile branch balanced at SS alone (crt4)
     - 70.5 ps
   * - Skew over all registers at SS
     - tile branch balanced on the mean of its SS and FF offsets, band gates
       balanced (so3, r1)
     - 65.3 ps (so3), 60.2 ps (r1)
   * - Skew over all registers at SS
     - tile clock gates balanced within the insertion budget (gb1, on r1's
       tree database)
     - earliest gate +3.4 ps on estimates, not kept

Sign-off on r1: dfc_tile FAIL only on its setup pending row, under which
nothing failed any more, and ``record``. dfc_cluster FAIL on the same kind
of row, ``levels`` (the tile) and ``record``, with the three slew pins
open. The rows were removed, and ``runs/signoff.csv`` is recorded from the
release run.

Round for release 1.1: far-row nets and the tile branch on routed wires
=======================================================================

Three runs on this machine, with r1's thread counts:

- base1 is ``make`` from a clean checkout of 7d6cad1 (release 1.0's flow):
  the tile to its routed views and the cluster to its ECO. Its tile is
  r1's to the figure (ECO from -5.78 to +5.87 ps, insertion 198.6 ps at SS
  and 122.2 ps at FF).
- cr1 builds the cluster from synthesis to GDS with the flow of 55ff1e1
  (far-row buffers, a double-spacing rule on the tile branch, the ECO's
  planning step) on base1's tile. It ran sign-off and the skew check.
- cr2 runs the ECO and final stages of 93bba39 (the planning step, the
  branch back on the tree's own rule) on base1's routed cluster, which has
  no far-row buffers.

Slew: why the ECO left the three drivers
----------------------------------------

In base1's ECO, 11 pins were over 320 ps on the extracted wires before the
repair (worst ``place1994/Y`` at 378.9 ps). repair_design reported 27
violations, resized 3 cells and put 17 buffers on 24 nets, and the two
drivers that it left, ``_15898_/Y`` (340.6 ps) and ``_15481_/Y`` (333.0
ps), read exactly as before it: their nets were not edited at all. The
same repair_design run alone on base1's routed cluster, with -verbose,
gave the same counts and printed no reason per net. Two things show in its
results (``_15898_`` and ``place2021``, base1):

==================================  ===============  ===============
Net, wire capacitance and slew      ``_15898_``      ``place2021``
==================================  ===============  ===============
Placement estimate                  18.9 fF, 152 ps  54.2 fF, 251 ps
Extracted                           48.0 fF, 341 ps  74.2 fF, 352 ps
After repair_design                 48.0 fF, 341 ps  54.2 fF, 179 ps
==================================  ===============  ===============

``_15898_`` was counted and left unedited. ``place2021`` was resized to a
BUFx4 and its net was then judged on the placement estimate again, which
calls it met, while the extracted wire puts the BUFx4 at about 270 ps. The
estimate misses the route round the near tile in both. No don't-touch,
port or scan buffer is involved, and the channels have free sites.

Far-row buffers (cr1). Every net from a driver below the row channel to a
far-row tile pin, 253 of them, gets a BUFx4f in the row channel at the top
of the vertical channel that gives the shortest route, which drives the
far-row pins alone (``flow/dfc_cluster/far_buffers.tcl``). Both parts are
then estimated along their routed path:

===========================================  ============  ============
Far-row nets                                 base1         cr1
===========================================  ============  ============
Slew misses found by repair at placement     207           195
Slew misses at global route, first round     145           21
Drivers over 288 ps, extracted, before ECO   11 over 320   0
Band parts, extracted over estimate          not measured  0.63 to 1.58
Row-channel parts, extracted over estimate   not measured  0.53 to 1.56
Far-row nets left without a buffer           253           0
===========================================  ============  ============

.. image:: dfc_cluster_place_cr1.png

Placed cluster of cr1 (``make cluster-image``): the far-row buffers stand
in three groups in the row channel, at the tops of the vertical channels.

The ratio spans every one of the 253 nets of each part (``make
cluster-far-row``, 194 band parts and 47 row-channel parts over 10 fF).
The tolerance that the buffers reach is therefore -47% to +58% of the
estimate per net, against +133% for ``_15898_``'s net without them.

Sign-off on cr1 no longer shows a far-row driver, but 10 pins at SS
(worst ``_14453_/A2`` at 325.5 ps) and 18 at FF (worst ``_12136_/A2`` at
325.1 ps) are over by up to 5.5 ps. They are the far loads of two
high-fanout band nets, not drivers: ``net1238`` (BUFx6f, 46 loads, 27.4 fF
of wire, 106.2 ps at the driver) and ``net4870`` (BUFx24, 42 loads, 29.2
fF, 17.0 ps at the driver). Their slew is lost in the wire's resistance,
which no driver size mends, and repair_design in the ECO left them too.
The ECO's sizing step looks at driver pins only, so it found nothing to
size (0 drivers over 288 ps).

Sign-off on cr1 (``signoff run`` on both levels, side by side): dfc_tile
SIGNOFF PASS on base1's tile, 27 checks passed. dfc_cluster SIGNOFF FAIL,
26 passed, with ``electrical`` open on the slew above, ``levels`` failed
because the tile's run had not yet judged its GDS when the cluster's
began, and ``record`` failed on the cell area (1968.3 against 1916.8 um2,
the far-row buffers) and on power (7.46 mW, the band alone, for the same
reason as ``levels``). Setup, hold, DRC, LVS and IR passed.

Skew: the branch rule and the trim
----------------------------------

The tree's own rule, CTS_NDR_0, is already on every branch net in base1,
so the near row's extra capacitance is not from missing spacing. In cr1
the branch nets were given a new double-spacing rule at global route
instead, and came out with more capacitance than base1's, not less:

========================================  =============  =============
Branch net (extracted, before the ECO)    base1          cr1
========================================  =============  =============
Root net                                  21.1 fF        33.9 fF
Row net, near / far                       21.0 / 16.3    28.7 / 25.6
Pair nets, near                           8.5, 10.4      9.8, 15.4
Pair nets, far                            6.9, 7.2       13.4, 14.8
Tile clk pins at SS                       244.6-253.7    278.2-289.2
Near row minus far row, SS / FF           7.5 / 4.2      3.6 / 3.6
========================================  =============  =============

The ECO's planning step then sized the branch's row buffers on the
extracted wires to the smallest spread of the eight pins at the worse
corner (``flow/dfc_cluster/branch_trim.tcl``). In cr1 it resized 4 of the
14 and took the pins from 11.0 to 4.2 ps apart at SS (8.7 to 4.3 at FF),
with the near row 1.9 ps earlier at SS and 1.2 ps later at FF. The final
extraction after the ECO's routes gave 285.6 to 292.2 ps at SS and 170.0
to 176.1 ps at FF, the near row 0.5 ps earlier at SS and 1.6 ps later at
FF: the row offset is within 3 ps at both corners.

The skew over all registers got worse, because the whole branch was late:

=======================================  ==============  ==============  ==============
Skew check (``scripts/clock_skew.tcl``)  r1              cr1             cr2
=======================================  ==============  ==============  ==============
Skew over all registers, SS              60.2 ps         78.1 ps         48.1 ps
Skew over all registers, FF              46.3 ps         63.3 ps         42.0 ps
Tiles' mean minus band's mean, SS        3.4 ps          37.4 ps         7.2 ps
Tiles' mean minus band's mean, FF        12.6 ps         32.9 ps         13.3 ps
=======================================  ==============  ==============  ==============

The new rule is taken out again (93bba39), so the branch keeps
CTS_NDR_0. In cr2, on base1's routed cluster,
the trim resized 3 of the 14 row buffers and took the pins from 9.1 to 2.2
ps apart at SS (5.5 to 2.0 at FF). The final extraction gave 256.9 to
259.8 ps at SS and 150.5 to 153.7 ps at FF, the near row 1.2 ps later at
SS and 1.6 ps later at FF, and the tiles' mean 7.2 ps after the band's at
SS. The skew over all registers passes at both corners: 48.1 ps at SS and
42.0 ps at FF. The final stage's own report gave setup +2.9 ps and hold
+6.8 ps, and no pin over 320 ps at either corner.

Each tile's registers span 45.2 ps at SS (19.6 ps before to 25.6 ps after
the tile's mean) and 28.5 ps at FF (11.6 before, 16.9 after), and the
band's 23.2 ps at SS (12.0 before, 11.2 after) and 19.8 ps at FF (9.7,
10.1). The skew over all registers is the tiles' span plus the pins'
spread only while the band's window lies inside the tiles', that is with
the tiles' mean between 14.4 ps before and 7.6 ps after the band's at SS,
and between 6.8 ps before and 1.9 ps after it at FF (cr1's figures). The
trim balances the pins alone, and sees neither window.

Three more attempts, after cr2
------------------------------

cr3 (slew, on cr1's routed cluster): the load pins themselves. Sign-off
on cr1 left the far loads of two band nets over 320 ps with their drivers
at 106 and 17 ps. Their wire resistance is the cause: on cr1's final
database the placement estimate of ``net1238`` is 22.9 fF and 116 ps at
``_14453_/A2``, and the extraction 27.4 fF, 8.66 kOhm summed over its 230
resistors, and 325.5 ps there. The capacitance is 1.2 times the estimate
and the slew 2.8 times. cr3 adds a step to the ECO's planning
(``eco_split`` in ``flow/common/eco.tcl``, ``eco_load_slew_nets`` and
``eco_split_loads`` in ``flow/common/eco_slew.tcl``). After the sizing,
every net whose load pins on standard cells read over 288 ps on the
extracted wires is split: the later half of its loads by extracted slew
(at least every pin over 288 ps) moves to a BUFx4f at their centroid, and
a net with one load gets the buffer halfway to it. On cr1's route it found
23 nets and inserted 23 buffers, and the ECO then routed 84 nets again.
Setup read -17.1 ps after the planned edits and +10.0 ps after
repair_timing. The detailed router did not converge. It went from 4
markers to 453 in its last iterations, all of them between x 170 and 190
um and y 10 and 30 um, which is the crossbar's block of AO21 and AO221
multiplexers where both 46-load nets and their two new buffers sit. The
step is kept in the flow, switched off (``set eco_split 0`` in
``flow/dfc_cluster/eco.tcl``). cr3 is that flow with ``eco_split 1``, run
on cr1's routed cluster.

cr5 (skew, on base1's routed cluster, as cr2): the band in the trim's
cost. The trim of cr1 and cr2 balanced the tile clk pins alone. In cr5 the
tile's views also write its own earliest and latest register clock
arrivals from the clk pin (``dfc_tile_CORNER.arrivals``: 179.0 to 224.3 ps
at SS, 110.6 to 139.1 ps at FF, the same span as the skew check's), and
the trim measures the band's registers (436.7 to 459.7 ps at SS, 250.1 to
269.4 ps at FF) and sizes the row buffers to the smallest skew over all
registers that these give at the worse corner, with a tenth of the pins'
spread added. Before the trim that skew read 54.4 ps; the trim resized 2
of the 14 buffers and brought it to 46.9 ps, the rows 0.5 ps apart at SS
and 1.1 ps at FF. The ECO routed with no marker. Measured on the final
extraction by the skew check, the skew was 48.2 ps at SS and 42.0 ps at FF,
with the tiles' mean 6.8 ps after the band's at SS and 12.9 ps at FF; the
final stage reported setup +2.9 ps and hold +6.8 ps. That is cr2's result
to 0.1 ps: on this route the band lies inside the tiles' window and the
skew is the tiles' own span (45.3 ps at SS) plus the pins' spread, which
neither trim can shorten. The ECO's routes of the resized cells' nets put
every tile pin about 5 ps later than the trim reckoned on the wires before
the ECO (251.7 to 253.3 ps, against 256.9 to 259.8 ps at the final
extraction), in cr2 and cr5 alike.

cr4 (slew, the flow of f26d5b1 from placement on base1's tile): a fanout
limit of 32 at the placement repair (``set_max_fanout 32`` ahead of
repair_design in ``flow/dfc_cluster/place.tcl``), so that the crossbar's
select nets are split where they are still legal and routable. Placement
repair found 87 fanout violations and built trees of BUFx2 for them; setup
at placement went from +77.7 ps (cr1) to -48.3 ps, -33.7 ps after the tree
(cr1 +2.9 ps) and +0.2 ps after the repair at global route, which put in 55
buffers for 30 slew misses. The ECO's trim resized 2 branch cells, found
no driver over 288 ps to size, and repaired setup from -23.3 ps to +8.9
ps; the final stage reported setup +6.9 ps and hold +5.2 ps, and a scan of
every load pin on standard cells at the final extraction (a session
script, not committed) found none over 320 ps and one over 300 ps (300.7
ps, a crossbar input fed by a far-row tile). cr4 ran with
4 route threads, at low priority beside the release run, and sign-off was
not run on it. The limit is not in the flow: release 1.1's run (below)
met the slew without it.

Release 1.1's first run (rel11)
-------------------------------

``make signoff`` from a fresh clone of f26d5b1 with an empty ``build/``,
on this machine (15 cores, 47 GiB), from 07:49:47 to 13:42:33 UTC on
2026-12-24: 5 h 53 min, with cr4 and cr5 sharing the machine for part of
it. The flow is cr1's without the branch rule: far-row buffers at
placement, the branch on the tree's own rule, and the trim and slew sizing
in the ECO. The tile reproduced base1 and r1 (ECO -5.78 to +5.87 ps,
insertion 198.6 ps at SS and 122.2 ps at FF), and the cluster's placement
and tree reproduced cr1's (setup +77.7 ps placed, +2.9 ps after the tree).

====================================================  ===============  ===============
Item                                                  r1               rel11
====================================================  ===============  ===============
Slew misses at global route, first round              145              21
Drivers over 288 ps, extracted, before the ECO        11 over 320      0
Row offset before the trim, SS / FF                   7.5 / 4.2 ps     4.9 / 2.6 ps
Branch cells resized by the trim                      none             5
Row offset at the final extraction, SS / FF           12.5 ps at SS    -0.1 / +1.4 ps
Tile clk pins at the final extraction, SS             not recorded     255.8 to 259.1
Skew over all registers, SS / FF                      60.2 / 46.3 ps   48.6 / 42.0 ps
Tiles' mean minus band's mean, SS / FF                3.4 / 12.6 ps    7.3 / 14.6 ps
Sign-off slew, pins over 320 ps at SS                 3                0
Sign-off setup at SS / hold                           +3.4 / +6.0 ps   +6.1 / +5.3 ps
====================================================  ===============  ===============

Sign-off in that run: dfc_tile SIGNOFF PASS, 27 passed. dfc_cluster
SIGNOFF FAIL, 27 passed, on two items that the run's own results made
stale: ``electrical`` failed because nothing failed any more under the
pending slew row ("remove the row"), and ``record`` because the cell area,
1970.1 um2 with the far-row buffers, lies outside 1916.8 +/- 38.3 um2
recorded in release 1.0. Of the project's checks every one passed but
``check-ir-cases``: its bad input that feeds the cluster from one bump
reached 127.2 mV, and ``scripts/ir_map.py`` stopped on its 8-bit palette
(ValueError) before writing the expected FAIL line, so the case counted as
a miss. ``make handoff`` wrote every view of both levels.

After the run, both pending rows were removed (nothing is pending), and
``signoff run signoff/dfc_cluster.toml --record`` was run again on the
run's ``build/`` to write the cluster's figures to ``runs/signoff.csv``.
The IR map now widens its colour band past 127 mV; on the run's one-bump
case it then ends ``FAIL ir_map: VDD 127.16 mV (simulated), VSS 95.57 mV
(simulated) over the 21 mV limit``, as the case expects. The whole
``check-ir-cases`` was not run again.

Release 1.1's run (rel12)
-------------------------

``make signoff`` from a fresh clone of 3d06c67 with an empty ``build/``,
on this machine, from 15:22:01 to 21:47:07 UTC on 2026-12-24: 6 h 25 min, with
no other run beside it. 3d06c67 changes no flow stage from f26d5b1: it
carries the empty pending list, the cluster's figures recorded on rel11's
``build/``, the IR map's wider colour band and the ECO's load-split step,
which the cluster's ECO leaves off (``eco_split 0``). The tile came out as
in rel11 (the same netlist, extraction and views), and so did the cluster's
placement and tree (the same logs). The cluster's global route then left
rel11's on the same inputs and the same 8 threads: 140,649 vias against
140,494, setup -49.0 ps against -50.1 ps before repair. From there on rel12
is a layout of its own.

====================================================  ===============  ===============
Item                                                  rel11            rel12
====================================================  ===============  ===============
Slew misses at global route, first round              21               23
Row offset before the trim, SS / FF                   4.9 / 2.6 ps     5.7 / 4.1 ps
Branch cells resized by the trim                      5                3
Row offset after the trim, as the ECO reckons it      -1.0 / +0.9 ps   -0.6 / +1.1 ps
Row offset at the final extraction, SS / FF           -0.1 / +1.4 ps   +2.0 / +3.3 ps
Tile clk pins at the final extraction, SS             255.8 to 259.1   262.1 to 266.2
Skew over all registers, SS / FF                      48.6 / 42.0 ps   51.1 / 44.8 ps
Tiles' mean minus band's mean, SS / FF                7.3 / 14.6 ps    9.9 / 16.4 ps
Sign-off slew, worst pin at SS                        303.0 ps         304.3 ps
Sign-off setup at SS / hold                           +6.1 / +5.3 ps   +5.4 / +4.8 ps
Sign-off cell area                                    1970.1 um2       1967.9 um2
====================================================  ===============  ===============

Sign-off in that run: dfc_tile SIGNOFF PASS, 27 passed; dfc_cluster
SIGNOFF PASS, 29 passed, ``electrical`` and ``record`` included. Every
project check passed; ``check-ir-cases`` now reaches its one-bump case's
FAIL line (VDD 127.15 mV, VSS 95.56 mV). ``make handoff`` wrote every view of both levels.

The row offset at FF, 3.3 ps, is over the 3 ps that this round aimed at.
The trim is planned on the routed wires before the ECO reroutes the nets
it changed, and the reroute put the tile pins 6 to 9 ps later than the
trim reckoned, the near row more than the far. Skew over all registers,
which the offset feeds, stays within 55.6 ps at both corners.

Attempts, all rounds for release 1.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Attempt, run
     - Cause it acts on
     - Result
   * - Cluster slew at SS
     - a row-channel buffer on each band net to the far row, at placement
       (cr1, rel11, rel12)
     - the estimate drew these nets straight across the near tile
     - no far-row driver over 288 ps once extracted, in cr1, rel11 and
       rel12
   * - Cluster slew at SS
     - drivers sized on the extracted wires to the smallest cell under
       288 ps, in the ECO's planning step (cr2, rel11, rel12)
     - repair_design judged edited nets on placement estimates
     - 18 drivers resized in cr2; none needed in rel11 and rel12
   * - Cluster slew at SS
     - the far loads of long high-fanout nets moved to a buffer, in the ECO
       (cr3)
     - wire resistance 2.8 times the estimate's slew on two 46-load nets
     - the router ended with 453 markers in the crossbar; not kept
   * - Cluster slew at SS
     - a fanout limit of 32 at the placement repair (cr4)
     - the same nets, split where still routable
     - no pin over 320 ps by the load scan; setup -33.7 ps after the
       tree, +6.9 ps at the final stage; not signed off; not kept
   * - Skew over all registers
     - a double-spacing rule on the branch nets (cr1)
     - the near row's branch nets carried more capacitance
     - the branch got slower: 78.1 ps; removed
   * - Skew over all registers
     - the branch's row buffers sized on the extracted wires to the
       smallest pin spread (cr1, cr2, rel11, rel12)
     - the tree balanced the rows on estimates
     - rows within 1.4 ps; 48.6 ps at SS and 42.0 ps at FF in rel11;
       rows 2.0 ps (SS) and 3.3 ps (FF) apart, 51.1 and 44.8 ps, in
       rel12
   * - Skew over all registers
     - the same trim with the band's and the tile's register windows in its
       cost (cr5)
     - the trim did not see the band
     - 48.2 ps at SS, cr2's result; the band already lay inside the
       tiles' window. Not in the flow.

Not run or not checked
----------------------

- cr3, cr4 and cr5 did not run sign-off; cr4 and cr5 ran on base1's tile.
- The fanout limit of cr4 and the windowed trim of cr5 are not in the
  flow, and their changes are not committed, so those two runs do not
  rebuild from this repository: cr4 is f26d5b1 with the one line given
  above, and cr5 changed the tile's views (the register window, written
  as ``dfc_tile_CORNER.arrivals``) and the trim's cost as described.
- In rel11, ``check-ir-cases`` missed its one-bump case on the IR map's
  palette; after the fix it ran in full in rel12 and passed.
- The cluster's figures in ``runs/signoff.csv`` were recorded with
  ``--record`` on rel11's ``build/`` after the pending rows were removed,
  outside a make run; rel12 compared its own figures with them
  (``record`` passed).
