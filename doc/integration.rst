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
- Start its three link-output credit pulses no earlier than 4 cycles after its
  own reset ends. The cluster starts its link-input grants 4 cycles after its
  own reset ends.
- Send only with a credit, hold at most three, and use each credit pulse in
  the cycle in which it arrives, without registering it.
- Launch every credit pulse and every link output from a register. Each link
  path has 445 ps outside the cluster at SS.
- Return one link-output credit per token, at the latest two cycles after the
  token is valid at the pins, to keep one token per cycle.

A token that leaves a tile for another cluster uses link output 0 when it
comes from tiles 0 to 3 and link output 1 from tiles 4 to 7. A token that
enters on a link is delivered by its pe field, and its cluster field is not
checked. The router must therefore deliver to this cluster only tokens that
are addressed to it.

Pins
====

All 283 pins are on the south edge in the router's pin order, which is
tabulated in the interface specification under Pin order. The other edges
carry no pins. The pin layers and coordinates are in the cluster LEF, and the
router uses the same order from west to east.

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
(5 x 4) for the outline of 275.62 x 227.88 um. M8 and M9 carry power only and cover the whole outline, so chip
signals cannot be routed over the cluster. The supply is 0.7 V.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Static IR drop limit, per rail, at 1.25 times peak power
     - 21 mV
   * - Worst drop, VDD and VSS, at peak power
     - 5.3 mV (0.76%) and 6.5 mV (0.93%), with the bumps as sources (run crt4)
   * - Location of the worst drop
     - Not located in this pass
   * - Peak workload power
     - 56.1 mW at TT, of which 48.5 mW in the eight tiles (run crt4)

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

The delivery also contains the pin order, the peak workload with its
activity, and the IR result of each rail with the location of its worst drop.
The cluster GDS contains the eight tile instances, all with the same power
grid.
