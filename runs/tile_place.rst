Tile floorplan and placement
============================

The tile is placed from the scan netlist (every DFFHQN swapped for SDFH,
151 ICGx1 clock gates) at CONTEXTS 24. Timing is at SS (slow corner) with
ideal clocks and placement parasitics, since the clock tree is not built yet.

Outline
-------

The core takes the scan netlist's cell area at 58% utilization. The tile's
shape is chosen so that the cluster, with four tiles a row in two rows over a
30 um crossbar band and 10.8 um channels, comes out near 1.3:1.

.. math::

   4w + 3c = 1.3\,(b + 2h + c), \qquad w\,h = A_{cells} / 0.58

A margin of 1.08 um (four rows) is kept around the core, and the die is
rounded to the nearest multiple of 2.16 um in both directions. In x, 2.16 um
is 40 placement sites, 45 M5 tracks and 60 M1 and M3 tracks. In y, it is eight
rows, four rail pairs and 45 M4 tracks. The cluster's M7 strap pitch is not
known yet, and a tile pitch that is a multiple of it may need a wider die.

==========================  ================
Figure                      Value
==========================  ================
scan netlist cell area      3,277.6 um2
core (computed)             63.24 x 89.36 um
die (on the 2.16 um grid)   64.80 x 90.72 um
utilization at floorplan    0.591 (0.596 with taps)
cluster, 10.8 um channels   291.6 x 222.2 um (1.31:1)
==========================  ================

The 149 signal pins are on M5 at the south edge, 0.432 um apart (nine M5
tracks), centred, in the order of the specification. The supply grid has M1
and M2 rails, M5 straps and M6 straps at a 5.4 um pitch, and the M6 straps are
the supply pins.

Placement
---------

No placement region or guide is used. Timing-driven global placement pulls
the port registers (black in ``build/dfc_tile/3_place.png``) to the south
edge under their pins, and it puts the frame store (blue) in the middle and
north. The context table, presence bits and select (green, red, yellow) run
along the west edge, the template store (light blue) is in the southwest and
the output queue (purple) in the south. Grey cells are logic that keeps no
module name, most of it the ALU in the southeast.

Runs
----

=====  ==========================================  ========  =========  ========  =====
Run    Change                                      WNS (ps)  TNS (ps)   Hold      Util
=====  ==========================================  ========  =========  ========  =====
p1     first RTL snapshot, scan_en unbuffered      -162.2    -1,460.0   -0.68     56%
p2     second RTL snapshot, scan_en unbuffered     -115.7    -1,076.3   -0.66     56%
p3     scan_en buffered, outline rounded           -111.7    -1,039.6   -0.59     59%
p4     RTL with the credit select                  -76.0     -672.2     -0.55     59%
p5     p4 with SLVT loaded for repair              crashed
p6     credit select kept as its own module        +0.3      0          -0.64     59%
=====  ==========================================  ========  =========  ========  =====

Hold is the worst at FF with ideal clocks, before any hold repair.

In p4 synthesis had merged the credit select back into the next-state
logic, so five gates still followed the input buffer. In p6 the select sits
in ``dfc_tile_credit_select``, which Yosys keeps as a module, and the sync
reset is folded into both of its inputs. The path is now an input buffer, a
fanout buffer and the select::

   926.0  926.0 v input external delay
    31.8  959.7 v input2172/Y (BUFx2_ASAP7_75t_L)
    30.0  989.7 v u_output.u_credit_select/_19_/Y (BUFx6f_ASAP7_75t_L)
    26.2 1016.0 v u_output.u_credit_select/_32_/Y (AND2x2_ASAP7_75t_L)
    28.9 1044.8 v u_output.u_credit_select/_33_/Y (AO21x2_ASAP7_75t_L)
                 8.2   slack (MET)

The worst endpoint of p6 is a ``scan_out`` port at +0.3 ps. The placed
target (no worse than -56 ps) is met with ideal clocks; the tree and its
repair come next.

Clock gates with a constant enable
----------------------------------

Five gates (``u_gate_reset``, ``u_gate_port``, ``u_gate_valid``, and the
always-on gates in ``u_output`` and ``u_presence``) have ENA tied high. OpenSTA
then passes only the falling edge through the gate, because the Liberty
conditional arc for ENA high replaces the default arc, and the registers
behind them were untimed::

   Warning: There are 805 unconstrained endpoints.
   cfg_data_q[0]$_DFF_P_/CLK net=clk_port clocks=core_clk
   Endpoint: cfg_data_q[0]$_DFF_P_ (rising edge-triggered flip-flop)
   Path Group: unconstrained

The flow now puts a combinational generated clock on each such GCLK
(``flow/common/constant_gates.tcl``), which restores the edge, and check_setup
is clean. The committed SDC does not carry these clocks. For the Liberty
model, the ENA pins are disconnected in the session that writes it.

scan_en fanout
--------------

scan_en drives 4,673 SE pins and 151 gate SE pins. Under case analysis it is
a constant, and repair_design left it unbuffered::

   scan_en                               320.00 36987.04 -36667.04 (VIOLATED)

The case analysis is now released while the ports and nets are repaired::

   [INFO RSZ-0038] Inserted 101 buffers in 1 nets.

Credit path
-----------

Every remaining violation starts at ``tok_out_credit`` and ends in
``u_output`` (13 endpoints in p2 and p3, 12 in p4). In p2 and p3 the credit
entered ``can_send``, and ``send`` then fed the adders of ``count_q``,
``credit_q`` and ``reserved_q`` and the queue pointers, about 234 ps of logic
after the input buffer against 150 ps less setup (p2)::

   tok_out_credit (in)                    929.7
   input1977/Y (BUFx6f_ASAP7_75t_L)       950.5
   _30716_/Y (INVx5_ASAP7_75t_L)          960.8
   _30717_/Y (AND3x1_ASAP7_75t_L)         996.4
   ...
   _34758_/Y (XOR2x2_ASAP7_75t_L)        1141.0
   u_output.reserved_q[2]$_SDFF_PN0_/D   1163.3
   slack (VIOLATED)                      -115.7

The RTL was then changed (p4) so that the pulse only selects between next
values formed from registered state. ABC merged the select back into the
logic, because synthesis sees no input delay on the pin, and five gates
remain after the input buffers (p4)::

   tok_out_credit (in)                    930.1
   _30874_/Y (BUFx6f_ASAP7_75t_L)         951.0
   place1568/Y (BUFx6f_ASAP7_75t_L)       971.3
   _30896_/Y (AO21x1_ASAP7_75t_L)        1000.2
   _30900_/Y (OR3x1_ASAP7_75t_L)         1034.6
   _30901_/Y (OA21x2_ASAP7_75t_L)        1056.6
   _30903_/Y (OA33x2_ASAP7_75t_L)        1104.0
   _30905_/Y (AOI21x1_ASAP7_75t_L)       1118.9
   u_output.count_q[1]$_SDFF_PN0_/D      1118.9
   slack (VIOLATED)                       -76.0

With ``tok_out_credit`` set false in a scratch session, the worst path is a
``scan_out`` port (+0.3 ps in p2, +0.5 ps in p3, +1.3 ps in p4), so no other
path misses. Closing the last 20 ps to the target of -56 ps needs the select
to stay the last gate before each register, for example by keeping the two
next values in a module that synthesis does not flatten into the select.
repair_timing cannot restructure the cone in LVT.

With SLVT loaded beside LVT (p5), OpenROAD crashed twice, once in the initial
global placement and once in ``rsz::Resizer::cellWireDelay`` at the start of
repair_timing on the p4 database. The flow stays LVT only.

Not checked
-----------

- Clocks are ideal. No tree, no hold repair and no post-tree timing yet.
- The shift mode is not timed in the flow. With scan_en at 1 every gate's SE
  is high, and OpenSTA passes no rising edge through any gate.
- The Liberty model and abstract LEF come from the placed tile with ideal
  clocks, so their clock-to-output and setup figures are estimates.
- ``signoff run --early`` on p4 passes lock, placement (taps), exceptions and
  constrained, and fails sdc only because the tile's configuration gives no
  ``[[timing.port]]`` entry for the port delays, driver and load.
- The scan stitch can keep a synchroniser's two stages together and off a
  chain's end. The tile has no synchroniser, so that path has not run.
- Whether ``set_input_transition 0`` on ``clk`` removes the driver's delay
  from the model's arcs was not compared.
- Timing-driven global placement reports ``worst slack -9.26e-10`` in every
  run, which matches no path in the reports after placement. It was not
  traced.
