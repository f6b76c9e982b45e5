=================================
Badlands-DFC integration notes
=================================

``dfc_cluster`` is one hard block with eight placed instances of the hard
tile ``dfc_tile``. It is placed 64 times on the accelerator, and each
instance abuts its mesh router along its south edge. The router is the only
block that connects to its functional pins. Formats, port behaviour and
timing at the pins are given in the Badlands-DFC interface specification.

Router
======

The link ports of the cluster and the router form one credit protocol that
does not survive a reset of one end alone. The router must meet these rules:

- Reset its two ports facing the cluster from the same ``rst_n`` as the
  cluster, so that their reset ends within 2 core_clk cycles of the end of
  the cluster internal reset, earlier or later.
- Start its three link-output credit pulses, in three consecutive cycles, no
  earlier than 4 cycles after its own reset ends. The cluster starts its link-input grants 4 cycles after its
  own reset ends.
- Send only with a credit, hold at most three, and use each credit pulse in
  the cycle in which it arrives, without registering it.
- Launch every credit pulse and every link output from a register. Each link
  path has 445 ps outside the cluster at SS for setup and 0 ps for hold, both
  counted from the mean arrival of core_clk at the cluster's registers.
- Return one link-output credit per token, at the latest two cycles after the
  token is valid at the pins, to keep one token per cycle.

A token that leaves a tile for another cluster uses link output 0 when it
comes from tiles 0 to 3 and link output 1 from tiles 4 to 7. A token that
enters on a link is delivered by its pe field, and its cluster field is not
checked. The router must therefore deliver to this cluster only tokens that
are addressed to it.

Pin order
=========

All 283 signal pins are on the south edge in the router's pin order, which is
tabulated in the interface specification under Pin order, from west to east.
The other edges carry no pins. Every pin is a 0.024 by 0.5 um rectangle on M5
at the edge. In run r1 the pins are placed at a pitch of 0.96 um, with
centres from x = 6.780 um to x = 277.500 um. The pin order is fixed, but the
pitch and the first position follow the outline.

``make handoff-pins`` writes the pin table ``build/handoff/dfc_cluster_pins.csv``
from the final layout with ``scripts/pin_order.tcl``. It has one row a pin,
south pins from west to east, with the columns name, layer, x_um and y_um
(the centre of the pin) and edge. The script reads the router's order from the
table in the interface specification and stops without a table when a pin is
off the south edge, out of that order, missing or not in the specification,
or when a row of the specification's table can't be read. The LEF abstract
must give the same table as the layout. In run r1 the table was written from
the layout with every check passing, but the cluster's abstract did not yet
exist, so the comparison with it was not run. The first and last ten pins of
run r1:

.. list-table::
   :header-rows: 1

   * - Position
     - Pin
     - Layer
     - x (um)
   * - 1
     - link_in0_data[0]
     - M5
     - 6.780
   * - 2
     - link_in0_data[1]
     - M5
     - 7.740
   * - 3
     - link_in0_data[2]
     - M5
     - 8.700
   * - 4
     - link_in0_data[3]
     - M5
     - 9.660
   * - 5
     - link_in0_data[4]
     - M5
     - 10.620
   * - 6
     - link_in0_data[5]
     - M5
     - 11.580
   * - 7
     - link_in0_data[6]
     - M5
     - 12.540
   * - 8
     - link_in0_data[7]
     - M5
     - 13.500
   * - 9
     - link_in0_data[8]
     - M5
     - 14.460
   * - 10
     - link_in0_data[9]
     - M5
     - 15.420

.. list-table::
   :header-rows: 1

   * - Position
     - Pin
     - Layer
     - x (um)
   * - 274
     - link_in1_data[38]
     - M5
     - 268.860
   * - 275
     - link_in1_data[39]
     - M5
     - 269.820
   * - 276
     - link_in1_data[40]
     - M5
     - 270.780
   * - 277
     - link_in1_data[41]
     - M5
     - 271.740
   * - 278
     - link_in1_data[42]
     - M5
     - 272.700
   * - 279
     - link_in1_data[43]
     - M5
     - 273.660
   * - 280
     - link_in1_data[44]
     - M5
     - 274.620
   * - 281
     - link_in1_data[45]
     - M5
     - 275.580
   * - 282
     - link_in1_data[46]
     - M5
     - 276.540
   * - 283
     - link_in1_data[47]
     - M5
     - 277.500

Clocks, modes and reset
=======================

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - core_clk
     - 900 MHz. It must run during reset.
   * - scan_clk
     - 100 MHz, used only with test_mode = 1, asynchronous to core_clk
   * - test_mode
     - 0 in functional operation, 1 for scan shift. Change it only while
       both clocks are stopped, because the clock mux has no glitch
       protection, and apply a reset before functional operation resumes.
   * - scan_en
     - 0 in functional operation, 1 for scan shift
   * - rst_n
     - Asynchronous, active low, at least 8 core_clk cycles with
       test_mode = 0. It is synchronized inside the cluster.
   * - cluster_id
     - Static. It must be set before ``rst_n`` is released and held for as
       long as the cluster runs.

After reset every context is inactive and must be initialized over a link
before it computes. Templates are kept across a reset, but must be written
once after power-up.

Scan chains
===========

The cluster has 36 scan chains. The tile chains are stitched after synthesis
of the tile, and the cluster chains after synthesis of the cluster.

.. list-table::
   :header-rows: 1

   * - Cluster chain
     - Contents
     - Length
   * - 4k + c, for k = 0 to 7 and c = 0 to 3
     - Chain c of tile k (``u_tile<k>``)
     - 1,168 for c = 0 to 2, 1,169 for c = 3
   * - 32 to 35
     - Registers of the cluster itself
     - 525, 527, 526 and 526

``scan_in[n]`` and ``scan_out[n]`` are the input and output of chain n. Every
register is a scan flop. Shift runs on scan_clk with ``test_mode`` and
``scan_en`` at 1.

Power
=====

The cluster is fed only through a checkerboard of VDD and VSS bumps at a 50
um pitch over its whole outline. The bump count is floor(W / 50 um) x
floor(H / 50 um) for an outline of W by H, half VDD and half VSS, and is 20
(5 x 4) for the outline of 284.26 x 219.24 um. The chip's bumps must land on
the M9 straps at the places given in ``flow/dfc_cluster/dfc_cluster_bumps.toml``,
which lists every bump's net and centre and its source points on the straps
under the pad. The bump rows lie at y = 34.62, 84.62, 134.62 and 184.62 um and
the columns at x = 42.13 to 242.13 um in steps of 50 um, with VDD at the
south-west bump. M8 and M9 carry power only and cover the whole outline, so
chip signals cannot be routed over the cluster. The supply is 0.7 V, and no
other feed point (ring, pin or strap at the edge) is provided.

The tiles take their supply from the cluster's M7 straps, which land on
their M6 straps, so a tile has no connection of its own to make.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Peak workload power at TT, peak window of 1,000 cycles
     - 72.39 mW, of which 7.80 to 7.88 mW in each tile and 9.63 mW in the
       band (run r1)
   * - Static IR drop limit, per rail, at 1.25 times peak power
     - 21 mV, the tile's and the cluster's drops added
   * - VDD at 1.25 times peak power
     - 9.68 mV with each level's worst added: 2.85 mV in u_tile4 at
       (67.01, 186.03) and 6.83 mV in the band at (85.94, 15.93)
   * - VSS at 1.25 times peak power
     - 10.88 mV with each level's worst added: 3.67 mV in u_tile7 at
       (280.80, 192.78) and 7.21 mV in the band at (128.14, 15.12)
   * - Worst sum at one place
     - 8.31 mV on VDD in u_tile4 at (67.01, 186.03), 8.11 mV on VSS in
       u_tile5 at (138.24, 192.78)
   * - With idle nets raised to their estimated rates
     - 10.03 mV on VDD and 11.59 mV on VSS at 74.89 mW

Coordinates are in um from the cluster's origin. The figures come from the
project's analysis on run r1 (commit 2679538) with the peak workload of
commit e3edcfe, each tile solved on its own grid from its M6 pins and the
cluster solved from the bumps with the tiles' power. The run record in
runs/ holds the method, the drop map and sign-off's own figures. These are
lower because sign-off averages the power over the whole bench run (52.60 mW
with the same workload, on r1's databases): 1.50 and 1.77 mV in the tile and
4.26 and 4.12 mV in the cluster on VDD and VSS at 1.0 times.

Timing models
=============

Both levels are delivered with a Liberty model at three corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - dfc_tile
     - dfc_cluster
     - Clock insertion, tile
     - Clock insertion, cluster
   * - slow
     - SS, 0.63 V, 100 C
     - ``dfc_tile_slow.lib``
     - ``dfc_cluster_slow.lib``
     - 198.6 ps
     - 436.3 ps
   * - typical
     - TT, 0.70 V, 25 C
     - ``dfc_tile_typical.lib``
     - ``dfc_cluster_typical.lib``
     - 150.0 ps
     - 319.7 ps
   * - fast
     - FF, 0.77 V, 0 C
     - ``dfc_tile_fast.lib``
     - ``dfc_cluster_fast.lib``
     - 122.2 ps
     - 254.1 ps

The clock insertion is the mean arrival of core_clk at the level's registers
in run r1, as the view sessions print it. The
cluster model is written on the tile models of the same corner.

The models are written by ``write_timing_model`` from the final database and
its extracted SPEF, in the functional mode, one corner an OpenROAD session.
With several corners loaded in one session the fast model would take the
slow corner's figures. The functional SDC is read with its
``set_driving_cell`` narrowed to the data inputs, so the clock pins (clk of the
tile, core_clk and scan_clk of the cluster) have no driving cell. The parent's
clock tree drives these pins, and a driving cell would count into every arc
of the model. With the BUFx2 of the SDC on clk, the tile's insertion at SS in
run r1 is 232.4 ps instead of 198.6 ps. A parent must therefore be timed one
corner a session as well, with its clock tree propagated up to the pin.

Timing reports
--------------

``make handoff-timing`` writes the timing reports of both levels into
``build/handoff/timing/``, as ``<level>_<mode>_<corner>_<check>.rpt`` for
the modes func and shift, the corners slow and fast and the checks setup and
hold. Each comes from its own session on the final netlist and SPEF and the
committed SDC of its mode. The cluster is timed with the tile models of the
same corner. A report lists its inputs and gives a summary by path group,
with endpoints, failing endpoints, WNS and TNS, followed by the ten worst
paths of each group with the clock paths expanded. Port paths form the groups
in2reg, reg2out and in2out, and every other path stays in the group of its
capture clock.

Views delivered
===============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - dfc_tile
     - dfc_cluster
   * - GDS
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - yes
     - yes
   * - Netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, modes func and shift
     - yes
     - yes
   * - Timing reports at SS and FF
     - yes
     - yes

The SDCs in the hand-off are resolved from the final layout
(``make handoff-sdc``) and can be read by any SDC timer. Each port delay is
given from the named register clock pin nearest the mean clock arrival at
every corner (``-reference_pin``), except that of the cluster's asynchronous
rst_n, which is bounded by a maximum delay instead.

The tile's Liberty views carry its boundary budgets as pin limits
(``max_transition`` of 250 ps on each input, ``max_capacitance`` of 45 fF on
each output), and the budget file ``dfc_tile_boundary.tcl`` is delivered
beside the tile's SDCs (Tile boundary in the specification).

The delivery also contains the pin order, the peak workload with its
activity, and the IR result of each rail with the location of its worst drop
(``build/handoff/ir/``: the report, the drop map and the toggle rates).
The cluster GDS contains the eight tile instances, all with the same power
grid.
