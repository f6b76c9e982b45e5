Tile boundary round
===================

Release 1.1 closed the tile with a BUFx2 and no wire on each data input and
3 fF on each output, while the cluster reaches the far row's pins over more
than 100 um of wire. Its tile views carried no pin limits, so the cluster's
sign-off did not judge the slew at the tile inputs. This round measures the
boundary, sets budgets for it (Tile boundary in the specification), closes
the tile at them and puts them into the views as pin limits.

Measurement on release 1.1
--------------------------

``make tile-boundary`` reads the cluster's final database and extraction
with the tile's Liberty view of the same corner, one corner and mode a
session (``scripts/tile_boundary.tcl``), and summarizes the worst over both
modes and all eight instances (``scripts/tile_boundary_summary.py``). On
rel12's build at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Least
     - Worst
     - Near row
     - Far row
     - Worst pin, driver
   * - Token in
     - 392
     - 0.0 ps
     - 177.2 ps
     - 177.2 ps
     - 57.3 ps
     - ``u_tile0/tok_in_data[18]``, INVx1 ``_15365_``
   * - Credit
     - 8
     - 29.2 ps
     - 91.1 ps
     - 91.1 ps
     - 51.8 ps
     - ``u_tile3/tok_out_credit``, BUFx2 ``place2054``
   * - Configuration
     - 312
     - 17.0 ps
     - 350.3 ps
     - 350.3 ps
     - 250.2 ps
     - ``u_tile3/cfg_valid``, BUFx2 ``place2035``
   * - Reset
     - 8
     - 45.9 ps
     - 129.6 ps
     - 129.6 ps
     - 84.9 ps
     - ``u_tile2/rst_n``, BUFx2 ``place1943``
   * - Scan in
     - 40
     - 15.0 ps
     - 208.9 ps
     - 200.2 ps
     - 208.9 ps
     - ``u_tile4/scan_en``, BUFx4f ``far_row_buf2577``
   * - Token out
     - 392
     - 0.9 fF
     - 36.2 fF
     - 14.6 fF
     - 36.2 fF
     - ``u_tile6/tok_out_data[36]``
   * - Scan out
     - 32
     - 2.9 fF
     - 31.6 fF
     - 24.9 fF
     - 31.6 fF
     - ``u_tile7/scan_out[1]``

At FF the worst input was 260.7 ps (``u_tile3/cfg_valid``) and the worst
load 36.3 fF. The token inputs that read 0.0 ps are tied. The clock pins,
which have no budget, read 17.5 to 26.5 ps.

Fifty configuration pins were over 250 ps at SS, 25 of them on ``u_tile0``,
17 on ``u_tile1``, 7 on ``u_tile3`` and one on ``u_tile4``. The configuration
bits are broadcast from the band to all eight tiles. Placement repair split
each bit into a few BUFx2 or BUFx3 branches, and one branch served up to
three near-row tiles, so nothing but the missing limit let these pins pass.
The far-row buffers kept the far row's inputs at 250.2 ps and below.

Budgets
-------

Each input gets 250 ps at SS and each output 45 fF, and the figures are kept
in ``constraints/dfc_tile_boundary.tcl``. rel12's routed tile was timed at
these conditions, with its own extraction and the data inputs' driving cell
replaced by the transition:

.. list-table::
   :header-rows: 1

   * - Condition at SS
     - Token in
     - Credit
     - Configuration
     - Reset
     - Scan in
     - Token out
     - Scan out
   * - BUFx2, 3 fF (as signed off)
     - 72.2
     - 55.9
     - 57.9
     - 106.1
     - 77.4
     - 275.6
     - 221.3
   * - 250 ps, 45 fF
     - 36.1
     - 21.0
     - 24.2
     - 72.1
     - 42.2
     - 164.2
     - 112.2
   * - 300 ps, 45 fF
     - 30.7
     - 15.7
     - 18.8
     - 66.8
     - 36.9
     - 164.2
     - 112.2

The figures are the worst setup slack in ps of the paths from or to each
group. The tile's worst path stayed an internal one at +4.3 ps. At 60 fF the
output buffers left 53 pins over the slew limit, and at 45 fF none (worst
292.9 ps at ``output2005/Y`` in sign-off's electrical check).

How the budgets reach the tile
------------------------------

The first SDC put ``set_input_transition`` in place of the driving cell.
Sign-off's ``sdc`` check, run on rel12's build with that SDC, failed with
``driver/func: ... no set_driving_cell for both edges, min and max``, and
still did with the ``driver`` key removed from the tile's port entry. With
both a driving cell and a transition, OpenSTA uses the driving cell, and a
``set_load`` on an input port (plain, ``-pin_load`` or ``-wire_load``, 30 to
60 fF) left the port slews at 6.8 to 15.7 ps. A weaker driving cell with a
slow input edge gives no single figure either, since its output follows the
pin's own load:

.. list-table::
   :header-rows: 1

   * - Driving cell
     - Its input edge
     - Port slews at SS
   * - BUFx2
     - 500 ps
     - 25.5 to 32.6 ps
   * - INVx1
     - 500 ps
     - 69.4 to 110.3 ps
   * - INVxp33
     - 500 ps
     - 77.5 to 170.2 ps

The committed SDCs therefore keep the BUFx2 driver and carry the output
budget as ``set_load 45``. The tile's flow sessions and the views write a
run-time copy (``flow/dfc_tile/boundary.tcl``) in which the data inputs get
the transition budgets, 250 ps late and 5 ps early, and the copy's loads are
checked against the budget file. A copy of the shift SDC with a 40 fF load
stopped that step with ``load 40 on the outputs, against the token_out
budget of 45 fF``. ORFS's synthesis reads the SDC from its own folder, so a
first version that sourced the budget file stopped run w7 at synthesis.

Sign-off thus times the tile with the BUFx2 driver. The tile is placed,
repaired and routed at the budgets, and the views are written at them.

Pin limits in the views
-----------------------

The views script adds ``max_transition`` to each of the 95 data inputs and
``max_capacitance`` to each of the 53 outputs of every view. The cluster of
rel12, timed with a slow view written this way from rel12's tile, gave 50
slew violations, the same 50 configuration pins as the measurement, so the
cluster's sign-off now judges the tile pins. Written into the early slow
view of run w7:

.. code-block:: text

   library (dfc_tile_slow) {
     comment : "write_timing_model of OpenROAD; pin limits from constraints/dfc_tile_boundary.tcl added by flow/dfc_tile/views.tcl";
   ...
       pin("tok_in_valid") {
         direction : input;
         max_transition : 250;
         capacitance : 1.1909;
       pin("tok_out_credit") {
         direction : input;
         max_transition : 250;
         capacitance : 1.7150;
       pin("cfg_kind") {
         direction : input;
         max_transition : 250;
         capacitance : 1.5893;
       pin("rst_n") {
         direction : input;
         max_transition : 250;
         capacitance : 1.8420;
       pin("scan_in[0]") {
         direction : input;
         max_transition : 250;
         capacitance : 1.6401;
       pin("tok_out_valid") {
         direction : output;
         max_capacitance : 45;
         capacitance : 0.0000;
       pin("scan_out[0]") {
         direction : output;
         max_capacitance : 45;
         capacitance : 0.0000;

The setup constraints of the inputs grow with the 250 ps edge
(``cfg_kind``'s rising setup from -10.1 to 13.3 ps in rel12's slow view,
and its hold from 47.9 to 52.6 ps with the 5 ps early edge). In rel12 the cluster's paths into the tile pins had at least 99.2 ps
of setup slack at SS (scan in; token in 448.4, credit 528.0, configuration
386.4, reset 291.0 ps), and those out of the tile at least 197.5 ps.

Repeatability
-------------

rel11 and rel12 built the cluster from the same flow scripts up to the route
stage, with the same thread counts, and their logs agreed up to global
route. ``make compare-builds`` dumps each stage's database by content
(``scripts/db_dump.tcl``: the DEF and sorted lists of the instances, the
connectivity, the route guides, the preferred access points and the grid)
and names the first stage that differs. On rel11's and rel12's builds every
product up to the band tree (4_1_band) is the same, and so is the tile's
final database. The first product that differs is the second tree session
(4_cts), in exactly two instances of its 18,482:

.. code-block:: text

   DIFF  dfc_cluster/4_cts/design.def 9ad13d433c231f71 8379726d6a20d7d7 4 lines
   rel11 - delaybuf_32_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 119502 13500 ) N ;
   rel11 - delaybuf_33_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 119340 13230 ) S ;
   rel12 - delaybuf_32_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 119502 13500 ) FN ;
   rel12 - delaybuf_33_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 119340 13230 ) FS ;

Both logs report ``Mirrored 6239 instances`` and the same wire length, so
the logs could not show it. The two buffers sit in the middle of a diagonal
chain of the tile branch's delay buffers, one row and 162 nm apart, and
after detailed placement the nets between them have exactly the same
half-perimeter (1,132 nm). Mirroring either buffer gains the same length,
and once one is mirrored the other gains nothing, so ``optimize_mirroring``
mirrors whichever it visits first. It orders the nets by half-perimeter
alone, starting from a map keyed by the nets' addresses, so equal nets are
visited in heap order. OpenROAD's pull request "dpl: make optimize_mirroring
deterministic" adds a tie-break on the net id; the installed 26Q2 build
does not have it.

The cause was shown on one input. ``detailed_placement`` and
``optimize_mirroring`` on rel11's 4_cts.odb gave rel12's orientations at 1,
4 and 8 threads, with address randomization on and off, and rel11's
orientations with ``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=16384``,
every other instance unchanged. The route stage's pin access and global
route, run twice from rel12's 4_cts.odb and once from rel11's, gave each
build's route guides byte for byte (140,649 and 140,494 vias). Four reruns
of the tree stage from 4_1_band, at 4 and at 1 thread, all gave rel11's
product; the flip was not seen between two runs on one machine. The tree
stage was not rerun at 8 threads.

The flow pins every thread count, takes no order from a hash or the clock,
and reads one file from outside the checkout (sign-off's ``sdc.tcl``, older
than both runs). The cause lies in the tool, and the flow only supplies the
exact tie through the evenly spaced delay buffers. ``optimize_mirroring``
runs in the tree stage and in the route stage, so the products from the
tree on can differ between runs of the same inputs until the tool is
updated.

Tile at the budgets (runs w7 to w9)
-----------------------------------

Run w7 is ``make signoff`` from a fresh clone of b504cb8, which carries the
budgets. Its tile gave every sign-off check but ``record`` (power 5.877 mW
against the recorded 5.665), with setup +3.2 ps and hold +5.4 ps. It broke
the tile's clock in two ways that sign-off does not judge.

The routed slow view gave an insertion of 206.2 ps, over the 200 ps budget
(rel12: 198.6 ps). The tree had padded nearly all 96 frame-store gates with
two delay buffers, where rel12's tree had left about 40 of them with one, so
the 3,072 frame-store registers, two thirds of the tile's, arrived about
15 ps later. The tree's depth is set by the five banks over 48 registers
(``clk_present``, ``clk_x``, ``clk_port``, ``clk_t``, ``clk_w``), which take
three buffer levels under their gate, and the tree builder pads the
two-level gates towards them.

The registers also spread over 76.0 ps (192.7 to 268.7 ps at SS), against
49.5 ps in rel12. Global route's overflow iterations had sent the top nets
of two gated banks round the tile: the guides of ``clknet_0_clk_w`` and
``clknet_0_clk_x`` were 243 and 194 um long over spans of 69 and 73 um, and
the router followed along the south edge. One branch of ``clk_w`` reached its
buffer with a 167.6 ps edge after 55.8 ps of wire. These were nets with the
tree builder's double-spacing rule. Global route from the same tree
database without the rule had no such detour, and its overflow iterations
fell from more than 20 to 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion, slow view
     - Register arrivals at SS
     - Detailed route
     - Setup, hold after the ECO
   * - rel12
     - flow's tree, clock rule
     - 198.6 ps
     - 195.4 to 244.9 ps
     - 2 h 5 min
     - +4.3, +6.4 ps (sign-off)
   * - w7
     - flow's tree, clock rule
     - 206.2 ps
     - 192.7 to 268.7 ps
     - 1 h 44 min
     - +3.3, +5.5 ps
   * - w8
     - no clock rule
     - 212.4 ps
     - 201.2 to 251.0 ps
     - 9 min
     - +6.0, +6.6 ps
   * - w9
     - no clock rule, large gates cloned
     - 191.3 ps
     - 180.7 to 229.7 ps
     - 11 min
     - +7.2, +4.7 ps

w8 and w9 were built from w7's placement with the later tree stage. Without
the rule the clock nets are extracted at the minimum spacing, and w8's
insertion rose by 6.2 ps. Three changes to the tree itself were first tried
in a tree session on w7's placement, with estimated wires and the view's
constraints: the flow's tree gave 208.9 ps with registers spread over
43.2 ps, a delay buffer derate of 0 gave the same, and the tree without
the gated branches' insertion delay gave 182.7 ps but spread the registers
over 110.1 ps. Cloning the gates of the five large banks (seven clones at
40 registers a gate) gave 186.7 ps over 32.1 ps with 10 delay buffers
instead of 18, and the flow now clones every gate over 48 registers
(five clones). The clones take the gate's CLK, ENA and SE, and the
registers are split in strips by x. In w9 the tree builder inserted 12 delay
buffers, and the tile's detailed route took 11 minutes to no marker, from
1 h 44 min in w7.

Cluster on the pin limits (run w7)
----------------------------------

w7's cluster was placed on the early views and built its trees, route and
ECO on the routed views, all with the pin limits. Placement repair, during
timing-driven placement, found 180 slew violations against rel12's 47 and
inserted 349 buffers against 131. At placement the worst setup slack was
+108.6 ps (rel12: +77.7 ps). After the route's repair setup was -20.2 ps on
global-route parasitics (rel12: +5.6 ps), on a crossbar path into
``u_xbar.u_output3.u_data_gate``, and the ECO brought it to +5.9 ps. The
ECO's repair left one tile pin over its limit. ``make tile-boundary`` on the
final extraction:

.. code-block:: text

   corner slow, worst of func and shift; slew in ps at inputs, load in fF at outputs
   group          dir    pins   least   worst    near     far  budget over  worst pin, net, driver
   configuration  input   312    23.4   195.7   195.7   194.4   250.0    0  u_tile3/cfg_data[4], net2713, place2714/Y (BUFx2_ASAP7_75t_L)
   credit         input     8    34.4   103.9   103.9    60.4   250.0    0  u_tile1/tok_out_credit, u_xbar.u_input1.credit, _08511_/Y (INVx1_ASAP7_75t_L)
   reset          input     8    25.7   108.0   108.0    90.5   250.0    0  u_tile0/rst_n, net2560, place2561/Y (BUFx3_ASAP7_75t_L)
   scan           input    40    18.2   172.0   172.0   160.1   250.0    0  u_tile0/scan_en, net3478, wire3479/Y (BUFx24_ASAP7_75t_L)
   scan           output   32     2.1    35.4    27.5    35.4    45.0    0  u_tile6/scan_out[0], net3161, u_tile6/scan_out[0] (dfc_tile)
   token_in       input   392     0.0   268.5   153.6   268.5   250.0    1  u_tile4/tok_in_data[39], net12, u_tile4_13/L (TIELOx1_ASAP7_75t_L)
   token_out      output  392     0.9    39.3    13.9    39.3    45.0    0  u_tile5/tok_out_data[42], u_xbar.u_input5.in_data[42], u_tile5/tok_out_data[42] (dfc_tile)
   tile pins over their budget at SS: 1

The configuration inputs came down from 350.3 to 195.7 ps. The one pin
over, ``u_tile4/tok_in_data[39]``, is an unread token bit tied low. Global
placement had pulled its tie cell and two others of the far row into the
band (y = 17.5, 9.9 and 6.1 um, where rel12 kept them at 126 um), so the
tie cell drove 31.9 fF of wire over 110 um, and a tie net gets no repair.
Sign-off's ``electrical`` check failed on that pin alone, at every corner
and mode (``u_tile4/tok_in_data[39] 0.2685 ns (at most 0.25)``). The
cluster's placement now puts every tie cell that drives a tile pin just
below that pin once global placement ends. On w7's floorplan the step
moved 12 tie cells and left placement's figures unchanged (setup +108.6 ps,
hold -1.8 ps, the same buffers). A cluster with the step has not been
routed.

w7's cluster sign-off, on w7's tile:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel12
     - w7
   * - Verdict
     - PASS, 29 passed
     - FAIL: ``electrical`` (the tie pin), ``levels`` (w7's tile failed
       ``record``), ``record`` (power)
   * - Setup, hold
     - +5.4, +4.8 ps
     - +5.9, +2.3 ps
   * - Power
     - 52.74 mW
     - 54.43 mW, of which the tiles 47.02 mW
   * - Cell area
     - 1967.9 um2
     - 1978.1 um2
   * - Static drop
     - 4.16 mV
     - 4.07 mV
   * - DRC
     - pass
     - pass

The cluster's power follows its tiles: w7's tile draws 5.877 mW and w9's
5.737 mW, which would bring the cluster to about 53.3 mW, within 2% of the
recorded 52.76 mW. This is an estimate, not a run.

Of w7's project checks, flat timing passed at every corner in both modes,
with the slews that the cluster really delivers at the tile pins. The skew
check failed on w7's tile: 78.2 ps at SS and 75.2 ps at FF over all
registers against 55.6 ps, and an insertion of 201.2 to 201.3 ps in every
tile against 200 ps. Both follow from the detoured ``clk_w`` branch and the
padded tree that w8 and w9 removed, but w9's tile has not been measured in
a cluster. The IR checks and the hand-off had not ended when these records
were written.
