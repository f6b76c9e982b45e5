Runs
====

Each row is one run that decided something. Timing is at SS (setup) and FF
(hold) in ps, ideal clocks before the tree. Area is standard-cell area in um2.
Overflow and DRC count stay empty until global and detailed routing are run.
The commit is the one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
     - Record
   * - ctx16
     - dfc_tile
     - synthesis, CONTEXTS 16
     -
     -
     -
     -
     -
     - 2,165
     - 3d70252 (RTL)
     - Tile sizing by synthesis
   * - ctx24
     - dfc_tile
     - synthesis, CONTEXTS 24
     -
     -
     -
     -
     -
     - 2,937
     - 3d70252 (RTL)
     - Tile sizing by synthesis
   * - p4
     - dfc_tile
     - detailed placement
     - -76.0
     - -672.2
     - -0.55
     -
     -
     - 3,266 (scan netlist)
     - before 3a52d62
     - Tile floorplan and placement
   * - p6
     - dfc_tile
     - detailed placement
     - +0.3
     - 0
     - -0.64
     -
     -
     - 2,988 (synthesis)
     - 3a52d62
     - Tile floorplan and placement
   * - real1
     - dfc_cluster
     - detailed placement, tile views without a tree
     - -225.8
     - -3,611
     - -534.2
     -
     -
     - 1,840 (own cells)
     - before 3a52d62
     - Cluster placement on the clock tree views
   * - p6 tree
     - dfc_tile
     - clock tree with setup and hold repair
     - -7.9
     - -28.1
     - -9.5
     -
     -
     - 3,974 (70%)
     - 717334a
     - Tile clock tree
   * - place2
     - dfc_cluster
     - detailed placement, tile views from the tree
     - +51.9
     - 0
     - -9.6
     -
     -
     - 1,680 (own cells)
     - 717334a
     - Cluster placement on the clock tree views
   * - route1
     - dfc_tile
     - global route with repair; detailed route not finished (1,949 violations after iteration 1, still converging)
     - -19.9
     - -98.0
     - -9.3
     - 0
     - pending
     -
     - after 8c50916
     - Tile routing
   * - route2
     - dfc_tile
     - routed, extracted (M2/M3 derated 0.5/0.4), signed off OPEN
     - -7.7
     - -104
     - -11.6
     - 0
     - 0
     - 3,977
     - 2cb4fb2
     - Tile routing
   * - route3
     - dfc_tile
     - slew repair at global route; detailed route stopped at 4 markers after 2 hours
     - -12.2 (global route)
     - -156.7
     - -10.2
     - 0
     - 4 (stopped)
     -
     - d833e05
     - Tile routing
   * - ccts3
     - dfc_cluster
     - two-session tree with hand-placed tile H-tree, early tile views
     - +2.2
     - 0
     - +8.2
     -
     -
     -
     - 2cb4fb2
     - Cluster clock tree
   * - crt1
     - dfc_cluster
     - trial route on the early tile views, extracted
     - -6.1
     - -8.0
     - +0.6
     - 0
     - 0
     -
     - d833e05
     - Cluster routing
   * - crt2
     - dfc_cluster
     - tree on the routed tile's views, routed, extracted
     - -28.0
     - -170.0
     - +7.0
     - 0
     - 0
     -
     - b440b69
     - Cluster routing
   * - so1
     - dfc_tile
     - ``make signoff`` from a clean checkout: route2's steps, routed netlist and abstract identical to route2's, signed off OPEN
     - -7.7
     - -104
     - -11.6
     - 0
     - 0
     - 3,977
     - 46f0a16
     - Tile routing, Sign-off
   * - crt3
     - dfc_cluster
     - ``make signoff`` from a clean checkout (run so1): crt2's steps, routed on eight threads, signed off OPEN
     - -11.4
     - -22.7
     - +7.3
     - 0
     - 0
     - 1,936
     - 46f0a16
     - Cluster routing, Sign-off
   * - ccts4
     - dfc_cluster
     - clock gates balanced by sized delay buffers, tile branch on extracted wire figures
     - +2.4
     - 0
     - +8.5
     -
     -
     -
     - bfe92bf
     - Cluster clock tree
   * - crt4
     - dfc_cluster
     - tree of ccts4 routed and extracted (``make signoff``, tile and band tree from so1), signed off; hold -0.4 ps at FF on one port into a tile
     - -13.3
     - -23.0
     - -1.7
     - 0
     - 0
     - 1,944
     - bfe92bf
     - Cluster routing, Sign-off
   * - so3 (tile)
     - dfc_tile
     - ``make signoff`` from a clean checkout, new outline and port budgets, routed, extracted, signed off
     - -10.5
     - -30.9
     - +5.3
     - 0
     - 0
     - 3,986
     - 2f1613c
     - Closure round
   * - so3 (cluster)
     - dfc_cluster
     - same run: ports buffered at placement, tile branch on SS and FF, routed, extracted, signed off
     - -3.5
     - -6.0
     - met
     - 0
     - 0
     - 1,910
     - 2f1613c
     - Closure round
   * - eco, eco2
     - dfc_tile
     - routed-database ECO with setup repair on so3's tile (sizing; sizing and buffering), detailed route not converged (613 markers after iteration 1)
     - -1.2, +1.1 (repair)
     -
     -
     -
     - 613
     -
     - d0bf5b2
     - Closure round
   * - r1 (tile)
     - dfc_tile
     - ``make signoff`` from a clean checkout, setup margin at global route, ECO stage (2 cells upsized, 21 nets routed), signed off
     - +4.3
     - 0
     - +6.4
     - 0
     - 0
     - 3,960
     - 2679538
     - Run r1
   * - r1 (cluster)
     - dfc_cluster
     - same run: setup margin and a second slew round at global route, ECO stage (21 buffers, 50 nets routed), signed off
     - +3.4
     - 0
     - +6.0
     - 0
     - 0
     - 1,917
     - 2679538
     - Run r1
   * - gb1
     - dfc_tile
     - clock gate balance on the tree database within the insertion budget, three rounds, stopped (earliest gate 233.0 to 236.4 ps)
     -
     -
     -
     -
     -
     -
     - 2679538, trial not kept
     - Run r1
   * - base1 (tile)
     - dfc_tile
     - ``make`` from a clean checkout of release 1.0's flow to the routed views, reproduces r1 (ECO -5.78 to +5.87 ps, 198.6 ps insertion at SS), signed off
     - +5.9
     - 0
     - +6.4
     - 0
     - 0
     - 3,960
     - 7d6cad1
     - Round for release 1.1
   * - base1 (cluster)
     - dfc_cluster
     - same run to the ECO: 145 slew misses at global route, 11 over 320 ps extracted, two left by repair_design; tile clk pins 7.5 ps apart by row at SS
     - +1.1 (global route)
     - 0
     - +7.7
     - 0
     - 0
     -
     - 7d6cad1
     - Round for release 1.1
   * - cr1
     - dfc_cluster
     - far-row buffers, double-spacing rule on the tile branch, branch trim and slew sizing in the ECO, on base1's tile; row offset within 1.6 ps, skew 78.1 ps at SS, 10 load pins over 320 ps
     - +7.4
     - 0
     - +5.8
     - 0
     - 0
     - 2,115
     - 55ff1e1
     - Round for release 1.1
   * - cr2
     - dfc_cluster
     - ECO and final of 93bba39 on base1's routed cluster (branch on the tree's rule, no far-row buffers): 3 branch cells and 18 drivers resized, rows within 1.6 ps, skew 48.1 ps at SS and 42.0 ps at FF (setup and hold from the final stage's report)
     - +2.9
     - 0
     - +6.8
     - 0
     - 0
     -
     - 93bba39
     - Round for release 1.1
   * - cr3
     - dfc_cluster
     - ECO on cr1's routed cluster with its nets' far loads split by 23 buffers (``eco_split 1``): 453 router markers left in the crossbar
     - +10.0 (ECO estimate)
     - 0
     - +5.8
     -
     - 453
     -
     - f0d9d05 with eco_split 1, on 55ff1e1's route
     - Round for release 1.1
   * - cr4
     - dfc_cluster
     - f26d5b1 from placement with a fanout limit of 32 (not committed): -33.7 ps after the tree, +6.9 ps at the final stage, not signed off
     - +6.9
     - 0
     - +5.2
     - 0
     - 0
     -
     - f26d5b1 and one line
     - Round for release 1.1
   * - cr5
     - dfc_cluster
     - ECO and final on base1's routed cluster with the band in the trim's cost (not committed): skew 48.2 ps at SS, 42.0 ps at FF
     - +2.9
     - 0
     - +6.8
     - 0
     - 0
     -
     - f26d5b1 and the trim's change
     - Round for release 1.1
   * - rel11 (tile)
     - dfc_tile
     - ``make signoff`` from a fresh clone with an empty ``build/``, 5 h 53 min: SIGNOFF PASS, reproduces base1 and r1
     - +4.3
     - 0
     - +6.4
     - 0
     - 0
     - 3,960
     - f26d5b1
     - Release 1.1's run
   * - rel11 (cluster)
     - dfc_cluster
     - same run: no pin over 320 ps, skew 48.6 ps at SS and 42.0 ps at FF, rows within 1.4 ps; SIGNOFF FAIL on the stale pending row and the recorded area only
     - +6.1
     - 0
     - +5.3
     - 0
     - 0
     - 1,970
     - f26d5b1
     - Release 1.1's run
   * - rel12 (tile)
     - dfc_tile
     - ``make signoff`` from a fresh clone with an empty ``build/``, 6 h 25 min: SIGNOFF PASS, 27 passed; the same as rel11
     - +4.3
     - 0
     - +6.4
     - 0
     - 0
     - 3,960
     - 3d06c67
     - Release 1.1's run
   * - rel12 (cluster)
     - dfc_cluster
     - same run: SIGNOFF PASS, 29 passed, ``record`` included; a layout of its own from global route on; skew 51.1 ps at SS and 44.8 ps at FF; every project check passed
     - +5.4
     - 0
     - +4.8
     - 0
     - 0
     - 1,968
     - 3d06c67
     - Release 1.1's run
   * - w7 (tile)
     - dfc_tile
     - ``make signoff`` from a fresh clone, tile at the boundary budgets: all sign-off checks but ``record`` (power 5.877 mW); insertion 206.2 ps; clock detours, registers over 76.0 ps
     - +3.2
     - 0
     - +5.4
     - 0
     - 0
     - 3,998
     - b504cb8
     - runs/boundary.rst
   * - w8 (tile)
     - dfc_tile
     - w7's placement, tree without the clock rule: all sign-off checks but ``record`` (power 5.815 mW); insertion 212.4 ps; detailed route 9 min
     - +6.0
     - 0
     - +6.6
     - 0
     - 0
     - 3,958
     - 361d8b0
     - runs/boundary.rst
   * - w9 (tile)
     - dfc_tile
     - w7's placement, large clock gates cloned: SIGNOFF PASS, 27 passed; insertion 191.3 ps, registers over 49.1 ps
     - +7.2
     - 0
     - +4.7
     - 0
     - 0
     - 3,945
     - e8d4089
     - runs/boundary.rst
   * - w7 (cluster)
     - dfc_cluster
     - same run, on w7's tile and the pin limits: SIGNOFF FAIL on ``electrical`` (one tied tile pin at 268.5 ps against 250 ps), ``levels`` and ``record`` (power 54.43 mW); configuration inputs 195.7 ps worst
     - +5.9
     - 0
     - +2.3
     - 0
     - 0
     - 1,978
     - b504cb8
     - runs/boundary.rst
   * - rel13 (tile)
     - dfc_tile
     - ``make signoff`` from a fresh clone with an empty ``build/``: two-class select, M5 straps at 2.7 um; SIGNOFF PASS, 27 passed, ``record`` renewed on it (power over the peak window 7.938 mW); IR 2.24 mV; insertion 193.3 ps; detailed route 5 min
     - +10.5
     - 0
     - +6.5
     - 0
     - 0
     - 3,998
     - f05dc8e
     - runs/release12.rst
   * - rel13 (cluster, first ECO)
     - dfc_cluster
     - same run: sign-off failed ``electrical`` on two far-row tile outputs at the band's input registers (397.1 and 368.4 ps at SS); stopped for the ECO's tile-output split
     - +10.7 (ECO estimate)
     -
     -
     - 0
     - 0
     -
     - f05dc8e
     - runs/release12.rst
   * - rel13 (cluster, second ECO)
     - dfc_cluster
     - the same build from the ECO at 3250514: 16 tile-output nets split, but the ECO's repair ran on placement estimates and sign-off failed setup at -19.6 ps (6 endpoints)
     - -19.6
     - -54.8
     -
     - 0
     - 0
     -
     - 3250514
     - runs/release12.rst
   * - rel13 (cluster)
     - dfc_cluster
     - the same build from the ECO at 614e060, extraction read again after the split: every check passed but ``record`` on power over the peak window (73.41 mW), renewed; skew 40.9 ps at SS and 38.1 ps at FF
     - +11.6
     - 0
     - +3.5
     - 0
     - 0
     - 1,975
     - 614e060
     - runs/release12.rst
