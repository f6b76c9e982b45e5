Tile routing
============

The tile is routed from the clock tree database (``make tile-route``,
``flow/dfc_tile/route.tcl``). Signals are routed on M2 to M6 and the clock
on M4 to M6, as in placement, with every layer derated by a quarter as the
platform does. Global routing stops the run on any overflow and keeps
``5_1_grt_failed.odb`` with the congestion report. Timing is then repaired
on global-route parasitics, the cells are legalized, the changed nets are
routed again incrementally, and the detailed router runs with eight
threads. The power grid is left as the floorplan drew it.

``make tile-final`` (``flow/dfc_tile/finish.tcl``) places FILLER and
FILLERxp5 cells, writes ``6_final.odb`` and ``6_final.def``, extracts with
the platform's OpenRCX rules and reports timing at SS and FF. The GDS is
streamed by KLayout with the platform's technology file and the ORFS
``def2stream.py`` merge, as ORFS does it. The generated ``.lyt`` is written
beside the DEF because KLayout resolves its LEF paths from the DEF's folder.

The five clock gates whose ENA is tied high have their ENA pins floated
while timing is repaired and reported, as in the clock tree step. In the
route step they are tied again inside the incremental route, so that their
nets are routed.

Global route
------------

There is no overflow. M2 and M3 carry most of the demand::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              135606         81752           60.29%             0 /  0 /  0
   M3              206335        122945           59.59%             0 /  0 /  0
   M4              157740         51637           32.74%             0 /  0 /  0
   M5              152397         37309           24.48%             0 /  0 /  0
   M6               96886          6005            6.20%             0 /  0 /  0
   Total           748964        299648           40.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 217154 um

With global-route parasitics the clock arrives later than with the M5
estimate used for the tree, and the mean register arrival at SS rises from
252 ps to 282 ps. Setup repair took the worst path from
-44.0 ps to -21.3 ps and hold repair added 136 buffers::

   [INFO RSZ-0094] Found 58 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 229 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 136 hold buffers.

The worst setup path is still ``scan_out[3]`` from the port register
``u_output.tok_out_data[4]``, which is clocked 13 ps after the mean arrival.
The worst hold paths are port inputs (``cfg_index``, ``tok_in_data``) into
port registers that are clocked about 22 ps after the mean arrival at FF.

Detailed route
--------------

The first run stopped at the detailed router with DRT-0510, because
``-top_routing_layer`` is no longer accepted there. The router takes its
layers from ``set_routing_layers``, and the option was dropped.

The detailed router had not finished when this record was written, but it
was converging. Iteration 0 left 11,787 markers, most of them end-of-line
keep-out, shorts and spacing on M2 and M3, and iteration 1 left 1,949::

   [INFO DRT-0199]   Number of violations = 11787.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    474      0    197      0    117      0     30      0      0
   Metal Spacing       35    287      0   1004      0    416      0    238      0      3
   Short                0   1091     64    502     10    259     42    105      0      6
   eolKeepOut           0   2679      0    675      0    548      0    117      0      0
   [INFO DRT-0267] cpu time = 01:59:13, elapsed time = 00:15:26, memory = 8092.02 (MB), peak = 9597.83 (MB)

   [INFO DRT-0199]   Number of violations = 1949.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       13     62      0    430      0     84      0     22      0      1
   Short                0     90      4    108      1     40      1      4      0      0
   eolKeepOut           0    426      0    124      0    107      0     15      0      0
   [INFO DRT-0267] cpu time = 03:05:51, elapsed time = 00:23:50, memory = 9161.25 (MB), peak = 11327.35 (MB)

Each iteration took 15 to 25 minutes on eight threads, with a peak of
11.3 GB. M2 and M3 are 60% used at global route. A larger derating of M2
and M3 should shorten detailed routing but was not tried.

Second run (route2)
-------------------

M2 and M3 are now derated by 0.5 and 0.4 at global route, the other layers
by 0.25. Demand moved up: M4 rose from 33% to 43% and M5 from 24% to 37%,
while M2 and M3 stand at 67% of their smaller resource. The detailed router
started from 9,511 markers instead of 11,787 and finished clean after seven
iterations in 63 minutes on ten threads::

   [INFO DRT-0199]   Number of violations = 9511.
   [INFO DRT-0199]   Number of violations = 1590.
   [INFO DRT-0199]   Number of violations = 1280.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:25:47, elapsed time = 01:02:58, memory = 8604.69 (MB), peak = 11668.56 (MB)

``finish.tcl`` then placed fillers, extracted with OpenRCX and reported
with the SPEF read at each corner. The clock's insertion delay grew from
205.3 ps at the tree step to 232.5 ps at SS (126.3 to 136.2 ps at FF).

The worst setup path is a port input, ``tok_in_data[14]`` into
``in_data_q[14]``, which carries one input buffer and two hold buffers. Its
register is clocked 22 ps before the mean at SS, and the 5% derate on the
clock paths costs another 20 ps::

   253.4 1179.4 ^ input external delay
   ...
   1258.3   data arrival time
   199.4 1310.4   clock network delay (propagated)
   -7.0   slack (VIOLATED)

The worst hold paths are the same kind of port register at FF, from
``scan_in[3]`` and ``cfg_index``, where the register is clocked 29 ps after
the mean. Hold repair at global route stopped with RSZ-0064 because these
endpoints have too little setup slack to take another buffer. The spread of
the tile's own registers is large: the finish report gives 189.3 ps against
275.7 ps at FF between two registers of the frame.

Results
-------

==========================  =========  ============  ===============
Figure                      Tree step  Global route  Final (route2)
==========================  =========  ============  ===============
setup WNS, SS (ps)          -7.9       -12.2         -7.0
setup TNS, SS (ps)          -28.1      -157.3        -87.2
hold WNS, FF (ps)           -9.5       -9.7          -12.3
hold WNS, FF, scan_en free  -33.3                    -15.7
insertion delay SS/FF (ps)  205/126                  232.5/136.2
router markers                                       0
utilization                 70%        71%           71%
==========================  =========  ============  ===============

The global-route column is after repair (399 hold buffers), with
global-route parasitics, and the final column is with extracted parasitics.
``signoff`` judges the final database (see the sign-off record).

Third run (route3)
------------------

Run route3 added ``repair_design`` with a 20% margin at global route, which
buffered five nets, and a second setup repair after hold repair, which
changed nothing (-12.2 ps at global route, as before). It ran on six threads
beside the cluster's runs. The detailed router reached 4 markers (three M3
spacing, one M4) after about 90 minutes and then spent 28 minutes an
iteration without removing them, so the run was stopped after two hours. The
signed-off tile is route2, and the route step is back to route2's repair
(commit 46f0a16), so the 14 slew pins stay open.

Route2 again, from a clean checkout (run so1)
---------------------------------------------

``make signoff`` on a clean checkout of 46f0a16 rebuilt the tile from
synthesis with route2's steps. Placement, the tree, global route and its
repair (399 hold buffers, -12.2 ps setup and -9.7 ps hold at global route)
came out as in route2, and the detailed router again ended with no marker
after 63 minutes on ten threads (71 for the whole step, beside the
cluster's placement). The routed
netlist (``6_final.v``) and the abstract (``dfc_tile.lef``) are identical,
byte for byte, to route2's, and the insertion delays written with the views
are the same (201.4 ps at SS, 152.0 at TT, 124.1 at FF).

ECO stage
---------

``flow/common/eco.tcl`` buffers the hold misses left on the routed
database, at the register pin, where the setup slack allows, and routes the
changed nets incrementally. On route2 it added 41 buffers (35 endpoints had
too little setup slack), but its detailed route read guides for all 287,056
pieces of every net, and was stopped at 628,593 markers in iteration 0. The
stage is kept as ``make tile-eco`` and is not part of the flow, and the
final database is the routed one.

Not checked
-----------

- The overflow stop has not been seen to fail on a congested input.
- The hold misses on the port registers are not repaired. Their cause is the
  port budget (0 ps minimum input delay at the mean arrival) against
  registers clocked late at FF, with too little setup slack left for a buffer.
