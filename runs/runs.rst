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
