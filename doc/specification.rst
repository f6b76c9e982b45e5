==========================
Badlands-DFC specification
==========================

Design
======

Badlands-DFC is a dataflow processing cluster for a graph-analytics spatial
accelerator that contains 64 such clusters. A cluster holds eight processing
tiles and a 10-port token crossbar, and it is built in two levels. The tile
(``dfc_tile``) is hardened once and placed eight times. The cluster
(``dfc_cluster``) contains the crossbar, the configuration decoder, the link
ports and the clock and reset logic. The process is ASAP7, and the core clock
runs at 900 MHz, which is the HBM3E pin rate of 7.2 Gb/s divided by 8. The
cluster therefore runs synchronous with the memory fabric.

Work travels as 48-bit tokens. A token is a 32-bit value with a 16-bit header
that names the destination cluster, tile, context and operand slot. Each tile
runs CONTEXTS thread contexts with four operand slots each. A context becomes
ready when the two slots that its template reads are present, and the tile
issues one ready context per cycle to a 32-bit integer ALU. The result is
written back to a slot of the same context, sent out as a token, or both.
Templates and context state are loaded by configuration packets, which arrive
on the links in the token format.

The only wide neighbour is a mesh router that abuts the south edge. It is
connected through two input links and two output links, each 48 bits wide
with valid and credit return. Every pin of the cluster is on the south edge.

The formats, port behaviour and collision outcomes are specified in the
Badlands-DFC interface specification, and the requirements on the router and
the chip are collected in the Badlands-DFC integration notes.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - CONTEXTS
     - 24 (expected)
     - Tile parameter, legal from 8 to 24, set by the sizing rule (see Sizing)
   * - Templates
     - 16 per tile
     -
   * - Operand slots
     - 4 per context
     -
   * - Output queue
     - 4 entries per tile
     - Derived under Output queue
   * - Credits
     - 3 per credit-based sender
     - Derived under Credit loop
   * - LINK_GRANT_DELAY
     - 4 cycles
     - First link credit grant after reset ends
   * - TILE_GRANT_DELAY
     - 2 cycles
     - First crossbar credit grant to a tile after the cluster reset ends

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core_clk
     - 900 MHz (1.111 ns), setup uncertainty 35 ps, hold uncertainty 8 ps
   * - scan_clk
     - 100 MHz (10 ns), shift mode only, asynchronous to core_clk
   * - Timing corners
     - Setup and hold at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
   * - Link ports
     - 445 ps input and output delay
   * - Throughput
     - ``issue_per_kcycle`` of at least 8,000
   * - SLVT share
     - At most 25% of the cells of each level
   * - Outline
     - Cluster aspect ratio about 1.3:1, tile starting utilization 58%
   * - Channels between tiles
     - At most 12 um wide
   * - Signal layers
     - Tile M1 to M6, cluster M1 to M7, M8 and M9 power only
   * - Static IR drop
     - 21 mV per rail (3% of 0.7 V) at 1.25 times the peak workload power
   * - Cell count ceilings
     - Tile 52,000, cluster own cells 28,000

Tile pipeline
=============

The tile has an input register and four pipeline stages. An operation is
issued in S and has finished at the edge that ends W.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - IN
     - The input register holds the arriving token. The edge that ends the
       cycle writes the frame store through port 0 and sets the presence bit.
   * - S
     - Ready test, round-robin select of sending and non-sending contexts, presence clear of the
       consumed slots, and operand read of the granted context
   * - T
     - Template read through the pointer of the granted context
   * - X
     - ALU operation
   * - W
     - Local result through frame write port 1 with its presence bit set, and
       the outgoing token to the output register or the output queue

Ready and select
----------------

The ready test, the select and the presence update form a loop that closes in
one cycle. To keep the template store out of that loop, each context holds a
copy of the fields that the test needs: the two source slots, a keep bit for
each, and whether the operation sends a token. The copy is loaded when the
context is initialized, and it is reloaded in every context whose pointer
matches a template that is written. A context also has an active bit, which is
cleared by reset and set by initialization. An inactive context is never ready
and drops the tokens sent to it, so a template store that holds stale or
unknown words after power-up is never executed.

A source marked keep is read without clearing its presence bit, which is how
constants are held. A source slot that is also the template's local
destination is consumed even when it is marked keep. Otherwise the next issue
would read the old value before the write-back lands (acc = acc + x with x = 1
and then 2 would give 12 instead of 13). A template that names one slot twice
tests and clears one bit.

The select keeps a round-robin pointer for the sending contexts and another
for the rest, and when both classes have a ready context it alternates
between them. A sending context is held only by the shared limit on reserved
output slots. With one pointer for all contexts, the non-sending contexts
granted while the senders wait would move the pointer back in front of the
same sender each time a slot frees, and the other senders would starve.

The operands are read in S, in the same cycle as the presence clear. A token
that arrives for a slot just consumed therefore cannot replace the value being
issued.

Storage
-------

The frame store holds CONTEXTS x 4 words of 32 bits in flip-flops, with a
clock gate on each word. Write port 0 takes arriving tokens and port 1 takes
local results. The two read ports share the decode of the granted context
through a 128-bit context mux, and each port then selects one of four slots.
The presence bitmap holds CONTEXTS x 4 bits. The template store holds 16
words of 32 bits and is written only by configuration.

Output queue
------------

An operation that sends a token reserves an output slot when it is granted in
S, because the per-context copy already says that it sends. The pipeline
therefore never stalls after S. A reservation is held from the edge that ends
S until the token is loaded into the output register. At one issue per cycle
with the output free, three sending operations are in T, X and W while a
fourth is being granted, so four reservations are needed to issue every cycle.
If the router or the crossbar stops returning credits, all four can reach W
before the port frees, so the queue has four entries. S grants a sending
context only while fewer than four are reserved, and the queue cannot
overflow.

W loads the output register directly when the queue is empty and a credit is
available. The output register is the tile's port register.

Throughput
----------

A result written back to its own context is visible to the ready test four
cycles after issue. A context of the form acc = acc op k, with k kept, is
therefore ready every four cycles, and four such contexts keep the tile issuing
in every cycle. An issue that consumes two slots needs one arriving token,
since the local result refills only one slot. A tile that issues every cycle
on two consumed operands needs a token landing in every cycle.

With all eight tiles issuing, the cluster sustains eight operations per cycle.
The testbench reports this as ``issue_per_kcycle``, the operations issued by
all tiles per 1,000 cycles over the steady window of a run.

Cluster
=======

Crossbar
--------

The crossbar has ten inputs and ten outputs. Ports 0 to 7 are the tiles, and
ports 8 and 9 are link 0 and link 1. Each input is a port register followed by
a two-entry buffer. When the buffer is empty, the token in the port register
takes part in arbitration directly. Each output has a round-robin arbiter over
the inputs whose head token names it, followed by an output register.

The buffer is written through a write pointer and read through a read
pointer, and its entries never shift. While the buffer has room, the port
token is copied into the entry under the write pointer at every edge. The
copy is kept, and the write pointer advances, only when the token was not
removed through the bypass in the same cycle. A full buffer keeps the port
token in the port register when its head is removed, and the token moves
into the freed entry at the next edge. No token can arrive at that edge,
because the sender has used all three credits, so the crossbar ports behave
as if the token had moved at once.

No clock-gate enable depends on the grant of an arbiter. The grant settles
late in the cycle, since it depends on the heads of all inputs and on the
link credits, and a gate's clock pin is reached about 75 ps before the
registers behind it (run crt4). The grant therefore ends only at register D
pins. The buffer gates are enabled from the port valid, the buffer valid and
the write pointer. The output and link credit gates take any request
together with ready, which equals a send. The decoder's field bank is
clocked for any configuration head and loads only when a packet is accepted.

A tile output never needs credits, because the frame store keeps write port 0
for arriving tokens and every tile drains its input in every cycle. Link
outputs hold credits from the router. Because no chain of credits inside the
cluster can form a cycle, the cluster cannot deadlock while the router
returns credits.

A token from a tile whose cluster field differs from ``cluster_id`` leaves on
link output 0 when it comes from tiles 0 to 3 and on link output 1 when it
comes from tiles 4 to 7. Any other token is delivered by its pe field. Tokens
from one input to one output stay in order.

Configuration decoder
---------------------

Configuration packets enter only on the links. A packet at the head of a link
input goes to the decoder instead of the crossbar. The decoder drives a
registered bus to the tiles with one valid per tile and a shared kind, index
and data. The path from a link head through the decoder register and the tile
configuration register has the same number of stages as the path through the
crossbar output register and the tile input register. A packet at a link head
also blocks the tokens behind it. Configuration and data from one link
therefore take effect in the order in which they were sent.

Credit loop
-----------

Every credit is a one-cycle pulse launched from a register. The receiving
side uses the pulse in its send decision in the cycle it arrives, without
registering it again. The table follows one sender (a tile) into a crossbar
input with an empty buffer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Sender
     - Crossbar input
     - Credits held after the edge
   * - e
     - Token A into the output register
     -
     - 2
   * - e+1
     - Token B
     - A in the port register, wins arbitration
     - 1
   * - e+2
     - Token C
     - A into the crossbar output register, credit pulse launched
     - 0
   * - e+3
     - Token D, sent on the pulse
     - B into the crossbar output register, next pulse launched
     - 0

A credit returns three edges after its token was sent, so three credits
sustain one token per cycle. The input needs room for the three tokens in
flight, which is the port register and two buffer entries. With the credit
registered again at the sender, the loop would take four cycles and each port
would carry only 0.75 tokens per cycle.

Landing
-------

A token from one tile to another lands in five cycles without contention,
counted from the edge that ends W, with the output queue and the crossbar
buffer both bypassed. For an issue in cycle c:

.. list-table::
   :header-rows: 1

   * - Edge
     - Count
     - Register loaded
   * - c+3
     - 1
     - Tile output register (end of W)
   * - c+4
     - 2
     - Crossbar port register
   * - c+5
     - 3
     - Crossbar output register
   * - c+6
     - 4
     - Destination tile input register
   * - c+7
     - 5
     - Frame write and presence set

A context that waits on this token can be granted in cycle c+8. The count is
the same for the near and the far row, so the far row gets no extra stages.

Floorplan
=========

The crossbar sits in a band along the south edge of the cluster. The link
port registers sit beside their pins at the two ends of the band, link 0 at
the west end and link 1 at the east end, and the decoder is placed in the
band. The crossbar input and output registers of each tile sit in the band
below the column of that tile.

Two rows of four tiles stand above the band, all in orientation R0. The near
row against the band holds ``u_tile0`` to ``u_tile3`` from west to east, and
the far row holds ``u_tile4`` to ``u_tile7`` in the same order. Plain channels
separate the tiles. The near row connects straight down into the band. The
buses of the far row run south on M7 over the near tile of the same column
and through the vertical channels. Tiles are placed at x and y pitches that
are multiples of the strap pitch of the top grid, so that the grid is the
same over all eight tiles.

Inside the tile, the token ports sit under their pins on the south edge, the
frame store fills the middle, and the presence bitmap and selector sit beside
it. The ALU and the output queue sit between the frame store and the south
edge.

Sizes
-----

The tile's outline is derived from the cluster's pitch rules, and the cluster
floorplan applies the same rules to the tile it is given. In the table, w and
h are the tile's die width and height, c_min the narrowest channel, p_s the
strap pitch of the top grid, h_b the band height, m_x and m_y the cluster's
core margins and W and H the cluster outline.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Strap pitch p_s of M7, M8 and M9, a multiple of the row (0.27 um), site
       (0.054 um) and M5 track (0.048 um) pitches
     - 6.48 um
   * - Tile die on a 2.16 um grid, core margin 1.08 um
     - w and h multiples of 2.16 um
   * - Tile pitch p = p_s ceil((w + c_min) / p_s), channel c = p - w
     - c_min = 3 um, c at most 12 um
   * - Band height h_b, fixed, holding the cluster's own cells at about 20%
     - 29.16 um
   * - Cluster width W = 2 m_x + 3 p_x + w
     - m_x = 1.728 um, which keeps the tile pins on the cluster's M5 tracks
   * - Cluster height H = 2 m_y + h_b + p_y + h
     - m_y = 1.08 um
   * - Tile utilization at floorplan, scan netlist over the core
     - 0.565 to 0.595 (about 58%)
   * - Areas
     - w h at most 6,250 um2, W H at most 66,000 um2
   * - Aspect W/H
     - 1.25 to 1.35, nearest 1.3 chosen

The tile floorplan tries every w and h on the grid and keeps the shape that
meets every rule and brings W/H nearest 1.3, then the utilization nearest
58%. The strap pitch decides which shapes exist. With the earlier 8.64 um no
tile at 58% gives a cluster inside 1.25 to 1.35 under 66,000 um2: a 64.80 um
tile gives 1.20, and a 66.96 um tile jumps to a 77.76 um pitch and 1.40.
With 6.48 um the 3,329 um2 of the tile's scan netlist give the outline below
(run r1).

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Tile die
     - 66.96 x 90.72 um (6,075 um2), 58.0% at floorplan before taps
   * - Tile pitch
     - 71.28 x 97.20 um
   * - Channels
     - 4.32 um in x, 6.48 um in y
   * - Cluster
     - 284.256 x 219.240 um (62,320 um2), W/H = 1.297

The cluster has 283 pins and the tile 149, all on their south edges. The
cluster count is four links of 48 data bits, a valid and a credit (200), 36
scan inputs and 36 scan outputs (72), ``cluster_id`` (6), and ``test_mode``,
``scan_en``, ``rst_n``, ``core_clk`` and ``scan_clk`` (5). The tile count is
two token ports of 49 bits (98), the configuration bus (39), 4 scan inputs
and 4 scan outputs (8), and ``clk``, ``rst_n``, ``scan_en`` and
``tok_out_credit`` (4). The tile width must hold 149 pins at the pin spacing
of the pin placement. A near tile of width w offers w / 0.064 um vertical M7
tracks, less the share of the M7 straps, to the at most 149 signals of the far
tile above it.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Port
     - Mode
   * - core_clk
     - 1.111 ns
     - ``core_clk``
     - func
   * - scan_clk
     - 10 ns
     - ``scan_clk``
     - shift

A clock mux wrapper selected by ``test_mode`` drives one tree. The tree
reaches every register of the cluster and the ``clk`` pin of each tile. The
two clocks never run together in one mode, so the design has no functional
clock-domain crossing. Every register bank is clocked through a clock-gate
wrapper whose test enable is ``scan_en``. Every register is a scan flop, and
the scan flops of the kit have no asynchronous reset, so all registers use a
synchronous reset. A bank that is reset has the reset in its clock-gate
enable, so a gated bank still takes its reset value.

.. list-table::
   :header-rows: 1

   * - Mode
     - Cluster case analysis
     - Tile case analysis
     - Clock
   * - func
     - test_mode = 0, scan_en = 0
     - scan_en = 0
     - core_clk
   * - shift
     - test_mode = 1, scan_en = 1
     - scan_en = 1, rst_n = 1
     - scan_clk

At the tile level the clock of each mode is defined on the tile pin ``clk``,
and the tile has no ``test_mode``. In each mode every port has its delays on
that mode's clock, so no endpoint is left unconstrained.

``rst_n`` is synchronized on both edges by a two-flop synchronizer wrapper on
the muxed clock, and the synchronized reset is held inactive in test mode.
Each tile retimes its reset with one register. The reset sequence, its
minimum length and its effect are given in the interface specification.

The clock insertion delay of the tile is budgeted at 200 ps at SS. Before
the tree is built, the tile's flow clones each clock gate that drives more
than 48 registers (five gates, five clones) and splits its registers among
the copies, so that no gate needs more than two buffer levels under it. In
run w9 the insertion was 191.3 ps with the registers spread over 49.1 ps,
against 206.2 ps without clones in run w7. The tree's nets keep the default
routing rule (Tile boundary round, in the run records). The
cluster tree delays the clocks of the band registers to match the tile
registers, so that the paths between tile and band see little skew at both
corners. Over all registers of the cluster the skew is 60.2 ps at SS and
46.3 ps at FF, with the tiles' registers 3.4 ps after the band's at SS and
12.6 ps after at FF (run r1, project skew script). Each tile spreads its own
registers over 45.2 ps at SS, and the far row's tiles are 12.5 ps earlier
than the near row's. The SS figure misses the 55.6 ps target. The band's
clock gates are balanced by delay buffers at their clock pins.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - dfc_tile
     - M1 and M2 rails, M5 straps at a 2.7 um pitch and M6 straps at 5.4 um.
       The M6 straps are the power pins of the tile.
   * - dfc_cluster
     - M7 straps over the whole die, landing on the tile pins and the band
       grid, and an M8 and M9 mesh

The supply comes from a checkerboard of VDD and VSS bumps at a 50 um pitch
over the whole cluster. Each bump is modelled as source points on the M9
straps under its pad, and the bumps are the only feed points. The bump count
is floor(W / 50 um) x floor(H / 50 um), half of them VDD and half VSS, which
is 5 x 4 = 20 for the outline of 284.26 x 219.24 um (run r1). Each VDD bump then carries
1.25 x P / (0.7 V x N / 2) at the limit, where P is the peak workload power
and N the bump count.

The IR limit is shared between the two levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Limit at 1.25 times peak power
     - 3% of 0.7 V = 21 mV
   * - Limit at 1.0 times peak power (static drop is linear in current)
     - 3% / 1.25 = 2.4% = 16.8 mV
   * - Tile share, from its M6 pins to its cells
     - 0.6% = 4.2 mV
   * - Cluster share, from the bumps to the tile pins and the band cells
     - 1.8% = 12.6 mV
   * - Tile drop at peak power, sign-off
     - 0.32% = 2.24 mV on VDD and 1.46 mV on VSS at 7.938 mW (run rel13)
   * - Cluster drop at peak power, sign-off
     - 0.71% = 4.94 mV on VDD and 4.90 mV on VSS at 73.41 mW, fed at the
       bumps (run rel13)

Sign-off computes each level's drop at the power of the peak workload, which
is why the shares are set at 1.0 times. It counts the activity of the bench's
peak_workload run from peak_window_start_ns to peak_window_end_ns, the window
that the bench prints (622 to 1,733 ns), and holds each level to its share.
The project's own analysis (``make check-ir``) adds both levels
at 1.25 times over the same window. The drop at a tile's cells is its own
drop from its M6 pins added to the cluster's drop at that tile.

Timing budgets
==============

S stage
-------

The S stage is the longest path in the tile. It runs from the presence
flops through the ready test, the two 24-way round-robin searches and the
choice between them, and the one-hot grant into the context mux, and ends at
the operand registers and the presence clear.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - -35
   * - Available
     - 1,076
   * - Available after the 5% late derate (1,076 / 1.05)
     - 1,025
   * - S path at 24 contexts, estimated
     - About 830
   * - Margin, estimated
     - About 195
   * - S path, measured
     - +10.5 ps of slack at sign-off at SS, from cfg_index_q[3] through the
       select to t_operand_a_q[11], with both classes of the select (run
       rel13)

Link ports
----------

The router abuts the cluster and takes 445 ps of each link path.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,111
   * - Outside delay
     - -445
   * - Setup uncertainty
     - -35
   * - Inside the cluster
     - 631
   * - After the 5% late derate (631 / 1.05)
     - 601

The 601 ps covers the path between a pin and its port register. The
incoming ``link_out0_credit`` and ``link_out1_credit`` enter the send decision
of the link outputs without a register and must fit in the same budget. The
outgoing ``link_in0_credit`` and ``link_in1_credit`` leave from a register.
A credit formed from the arbiters would need about 730 ps.

Tile ports
----------

Every tile port is registered inside the tile, with at most 150 ps between
the register and the pin. The one exception is ``tok_out_credit``, which
enters the send decision directly and must reach the output register within
the same 150 ps. The longest path between a tile and the band serves the far
row. It crosses the near tile, the row channel and part of the band, which is
about h + c + h_b / 2 = 92.88 + 10.8 + 14.6, or 118 um, of wire (run crt2).

The tile is constrained on its own against the mean arrival of core_clk at
its registers, so each port budget is the time the cluster takes outside the
pin, counted from that mean. The budgets are measured on the routed cluster
with the routed tile linked inside it, both with their own parasitics. For
each tile instance the mean is taken over its registers' clock pins, midway
between the early and the late arrival, at the corner of the figure. An input
is read at the tile-side loads of its net, which are the port buffers next
to the pin. An output is read at its port buffer, and the required times
there give the outside delays for setup (period less setup uncertainty less
the required time) and for hold (hold uncertainty less the hold required
time). ``make tile-budget`` runs these sessions and groups the pins by port.

The pin figures were cross-checked at the cluster level with the tile as its
Liberty view, where the tile pins are real pins and the mean is the clock
pin's arrival plus the tile's insertion delay. For pins driven or loaded by
band cells the two agree within 0.3 ps (for example ``u_tile1/tok_in_data[29]``
at FF, -3.0 ps flat and -2.7 ps in the Liberty view), and so do the tile
means. Pins wired straight to a cluster scan port differ by about 15 ps,
because the flat session counts the tile registers into the cluster's own
mean arrival, against which the cluster ports are constrained.

The functional figures of run crt4 (tile run so1 inside) are given in ps
from the tile's mean arrival, as the extreme over all eight instances.

.. list-table::
   :header-rows: 1

   * - Port
     - Earliest at FF
     - Latest at SS
     - Where
   * - ``tok_in_data``
     - -3.0
     - 344.6
     - ``u_tile1`` bit 29, ``u_tile5`` bit 8
   * - ``tok_in_valid``
     - -0.6
     - 267.1
     - ``u_tile2``, ``u_tile5``
   * - ``tok_out_credit``
     - 6.9
     - 309.9
     - ``u_tile1``, ``u_tile5``
   * - ``cfg_valid``
     - 11.7
     - 302.5
     - ``u_tile2``, ``u_tile6``
   * - ``cfg_kind``
     - -3.0
     - 413.4
     - ``u_tile2``, ``u_tile4``
   * - ``cfg_index``
     - -0.8
     - 562.3
     - ``u_tile2`` bit 3, ``u_tile7`` bit 4
   * - ``cfg_data``
     - -2.2
     - 579.9
     - ``u_tile2`` bit 30, ``u_tile4`` bit 21
   * - ``rst_n``
     - 116.2
     - 721.0
     - ``u_tile2``, ``u_tile4``
   * - ``scan_in``
     - -3.6
     - 714.1
     - ``u_tile0`` bit 1, ``u_tile4`` bit 2

.. list-table::
   :header-rows: 1

   * - Port
     - Hold required at FF
     - Setup required at SS
     - Outside delay, min
     - Outside delay, max
   * - ``tok_out_data``
     - 10.0
     - 832.5
     - -2.0
     - 243.5
   * - ``tok_out_valid``
     - -16.9
     - 715.7
     - 24.9
     - 360.3
   * - ``scan_out``
     - -27.3
     - 446.7
     - 35.3
     - 629.3

``scan_en`` is held by case analysis and has no figure. The earliest inputs
sit near the mean because the band registers that drive the tiles are
clocked before it at FF (the tiles' mean is 17.9 ps after the band's in run
crt4). ``u_xbar.u_output1.out_data[29]`` is clocked at
238.3 ps, 42 ps before the mean of ``u_tile1``, and its token reaches the pin
2.3 ps before that mean. A band register therefore cannot be assumed to
deliver a clock-to-output and a wire after the tile's mean, and the zero
minimum of the present budget is about right rather than pessimistic.

The budgets keep these extremes 20 ps away on every side. The margin covers
the wire between the pin and the port buffer, which the figures include, and
the shift of the clock means between the two levels when both are laid out
again with a new outline. The band gates' means at SS spread by 19 ps in run
ccts4, and the tiles' mean against the band's moved by 41 ps at SS between
runs crt2 and crt4. The late derate on the tile's own reference arrival adds
about 5% of its insertion delay on top of the margin, on the safe side.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input min
     - Input max
     - Output min
     - Output max
   * - func
     - -24
     - 741
     - -22
     - 650

One pair serves every port. ``rst_n`` sets the input maximum and
``scan_out`` the output maximum. They leave 335 ps inside the tile for an
input and 426 ps for an output, well above the 150 ps that the ports are
designed to, so a group of their own would gain nothing that the tile needs.
The minimums give no room to remove the tile's hold buffers on the token
inputs.

Shift is not yet measured. In the flat cluster the tile's port clock gate
has SE held at 1 by case analysis, and OpenSTA passes only the falling edge
of scan_clk through such a gate. No tile register then has a rising clock
arrival, and the shift session fails. Until shift is measured, it keeps the
functional pair.

Tile boundary
-------------

The tile is closed at electrical budgets for its pins that the cluster must
keep. Each input gets the largest transition that the cluster may deliver,
and each output the largest load, wire and pins, that the cluster may hang on
it. The budgets hold at SS and are given in
``constraints/dfc_tile_boundary.tcl``.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Budget at SS
     - Measured worst, release 1.1 (rel12)
   * - Token in
     - ``tok_in_valid``, ``tok_in_data``
     - 250 ps
     - 177.2 ps
   * - Credit
     - ``tok_out_credit``
     - 250 ps
     - 91.1 ps
   * - Configuration
     - ``cfg_valid``, ``cfg_kind``, ``cfg_index``, ``cfg_data``
     - 250 ps
     - 350.3 ps, 50 pins over
   * - Reset
     - ``rst_n``
     - 250 ps
     - 129.6 ps
   * - Scan in
     - ``scan_en``, ``scan_in``
     - 250 ps
     - 208.9 ps
   * - Token out
     - ``tok_out_valid``, ``tok_out_data``
     - 45 fF
     - 36.2 fF
   * - Scan out
     - ``scan_out``
     - 45 fF
     - 31.6 fF

The measured figures are those of ``make tile-boundary`` on the final
extraction of rel12, the worst over both modes and all eight instances.
Before the budgets the configuration inputs were not judged at all. They are
broadcast from the band to every tile, and in rel12 a BUFx2 or BUFx3 of the
placement repair drove each bit to several tiles. The worst pin,
``u_tile3/cfg_valid``, read 350.3 ps, above the 320 ps slew limit.

The input figure is 70 ps below the 320 ps limit. Every data input meets a
buffer at its pin inside the tile, and the margin covers the wire from the
pin to that buffer and the spread between the corners of one run. With
250 ps on every input and 45 fF on every output, rel12's routed tile kept
positive setup slack on every port path at SS (credit the worst at +21.0 ps)
and no pin over the slew limit. The output figure is 24% above the worst
load measured. In the cluster the paths into the tile pins had at least
99 ps of setup slack at SS in rel12, so the larger setup constraints of a
model written at 250 ps cost the cluster nothing.

The outputs are loaded at the budget in both tile SDCs, as a figure that the
flow checks against the budget file. Sign-off requires a
driving cell on every input, and OpenSTA then ignores
``set_input_transition`` and a load on an input port, so the committed SDCs
keep the BUFx2 driver of the earlier budgets. The flow's sessions of the tile
(``flow/dfc_tile/boundary.tcl``) replace it on the data inputs by the
transition budgets, with 5 ps for hold, so that placement, the tree, the route
and the ECO repair at the budgets. The views are written the same way, so
their setup and hold constraints are those of an input at the budget.

``write_timing_model`` writes no pin limits. The views script adds each
budget to every view, early and routed, at SS, TT and FF, as
``max_transition`` on each input pin and ``max_capacitance`` on each output
pin, and fills the library's comment with where the limits came from. The
cluster's placement repair, tree repair and ECO then treat a tile pin over
its budget as a slew or capacitance violation, and sign-off's electrical
check judges the tile pins of the cluster against them.

Hold and threshold voltage
--------------------------

Hold is checked at SS and FF with 8 ps uncertainty. LVT cells are used for
flip-flops, clock buffers and logic. SLVT cells are used only where timing
repair needs them, within 25% of the cells of each level. The measured share
is 0% at both levels, which use LVT only (run r1).

Sizing
======

A count from the kit's cells gives about 400 to 500 cells per context. This
is 128 scan flops of frame store, 128 write selects, a share of the context
mux, presence, ready and select. The logic that does not scale with CONTEXTS
adds about 3,500 to 4,000 cells. The cluster's own cells are estimated at
14,000.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Tile estimate
     - All levels (8 tiles + 14,000)
     - Measured tile
   * - 8
     - 6,700 to 8,000
     - 68,000 to 78,000
     - (not synthesized)
   * - 16
     - 9,900 to 12,000
     - 93,000 to 110,000
     - 15,244 (run ctx16)
   * - 24
     - 13,100 to 16,000
     - 119,000 to 142,000
     - 20,609 (run ctx24), 21,361 on the final RTL

The first synthesis is run at 16 and at 24 contexts before the floorplan is
drawn. CONTEXTS is set, within 8 to 24, to the value whose tile is nearest
26,000 cells. This is expected to be 24, at which the tile is still well
short of 26,000. The all-levels count then falls short of the 222,000 planned
for the cluster. The shortfall is carried as an open figure, and its cause is
that the planned 26,000 cells per tile exceed what the function needs at any
legal CONTEXTS. No logic is added to reach a size. The outline, band, bump
count and grid are sized from the measured count. At 24 contexts the S stage
is a 24-way select with a 24-input context mux.

RTL freeze
==========

The RTL was frozen at commit 3a52d62. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message. The
first full pass reached these outlines.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Core
     - Run
   * - ``dfc_tile``
     - 66.96 x 90.72 um (6,074.6 um2)
     - 5,738.7 um2, 69% utilized after routing
     - r1
   * - ``dfc_cluster``
     - 284.256 x 219.24 um (62,320 um2), eight tiles at 71.28 x 97.20 um pitch, R0
     - band 29.16 um high
     - r1

One change has followed the freeze. The crossbar input (``dfc_xbar_input``)
writes its buffer through registered pointers, and the gates of
``dfc_xbar_output``, ``dfc_link_out`` and ``dfc_cfg_decoder`` take their
enables from requests instead of grants. The reason is the sign-off of run
crt4, which missed setup at SS by 13.3 ps on the enable of a buffer gate that
included the output arbiter's grant (R20 of the design review). The behavior
at the cluster ports is unchanged, and the tile RTL is untouched.

Verification
============

Sign-off uses ``signoff/dfc_tile.toml`` and ``signoff/dfc_cluster.toml`` with
the modes func and shift. The tile is verified in place by the cluster
testbench.

Peak workload
-------------

The peak workload keeps the contexts ready while all eight tiles issue in
every cycle on random operands and every port of the crossbar carries a token.
Two chains of four tiles carry the tokens. Chain 0 runs from link input 0
through four tiles to link output 0, and its last tile is one of tiles 0 to 3.
Chain 1 does the same on link 1 and ends in one of tiles 4 to 7. The other
tiles are assigned to the chains at random, so the crossbar sees one
permutation of its ten ports in every cycle. Every context of a tile uses one
template, which consumes slot 0, keeps a random constant in slot 1, and sends
its result to the same context of the next tile while also writing it to slot
3. Slot 2 holds a second random constant that no template reads. The opcode is
drawn per tile from add, subtract and exclusive or, because min and max
against the kept constant mostly return the constant. Both frame write ports
are therefore busy in every cycle, and all four words of a context differ from
those of the context issued before it (see Switching activity).

Every context holds one token. Stage s of chain x issues context g in cycles
start + x + 31s + g + 24n, one context per cycle in round-robin order. A result
issued in cycle c lands at edge c + 7 (see Landing), which is the edge at which
the same context of the next stage issues the token before it. That context is
therefore ready again in the cycle after it issues. The router refills stage 0
at the edge at which each of its contexts issues.

Each tile first waits on a template that reads slot 3, which is never present,
and starts when its own template is written. All its contexts become ready at
once and context 0 issues first. A later stage starts one round after the
stage before it, and the 24 tokens that it collected in that round are the
ones that it issues first. The configuration packets that start stages 1 to 3
travel on the link of their chain, which carries a stage-0 refill in every
cycle. Each of them delays the refills behind it by one cycle, so the two
stage-0 tiles are ready in 21 cycles of 24 and the other six in all 24. No
configuration packet enters during the measured window.

The window is 1,000 cycles long and opens when the last tile of chain 1 sends
its first token. The testbench checks these points:

- Both link outputs fire and both link inputs carry a token in every cycle of
  the window.
- Every token leaves in its planned cycle with the value of the reference
  model, which is driven in the order of the schedule. The value shows that no
  token reached a slot before the token in it was issued.
- Every issue of the window belongs to such a token, which gives
  ``issue_per_kcycle``, and the figure must be at least 8,000.
- ``ready_contexts_per_tile`` is the mean number of ready contexts per tile
  over the window, taken from the schedule as the cycles between each landing
  and the issue of its token. It must be at least 23. The testbench does not
  look inside the cluster. The tiles' ready signals, sampled in a separate
  simulation, gave the same mean.

The run prints the window as ``peak_window_start_ns`` and
``peak_window_end_ns``, which mark its steady part for power.

.. list-table:: Peak workload, bench run test=peak_workload,seed=1
   :header-rows: 1

   * - Figure
     - Before (bench of feb7e73)
     - Now
   * - ``issue_per_kcycle``
     - 8,000
     - 8,000
   * - ``ready_contexts_per_tile``
     - 1.00
     - 23.25 (21 on the stage-0 tiles, 24 on the others)
   * - Window
     - 538 to 1,649 ns
     - 622 to 1,733 ns

The earlier workload injected a token for one context in every cycle, and
each context was ready only in the cycle after its token landed. Its traffic
remains as the relay traffic of the reset run.

The window opens 106 ns later than with the bench of 2679538, because the
setup also fills slot 2 of every context.

Switching activity
------------------

The toggle rates of the crossbar data paths and the frame store read path in
the peak window are checked against a probabilistic estimate made with the
method of "Estudio de la actividad de conmutación de circuitos electrónicos
digitales descritos en el nivel de transferencia de registros mediante
técnicas probabilísticas. Propuesta de un método de estimación" (F. Machado
Sánchez, Universidad Politécnica de Madrid, 2008). Register outputs and ports
are the primary nodes, and each data bit has probability 0.5 with no
dependence between cycles (section 2.2.3.2, equation 2.21). Multiplexers are
split into disjoint regions (sections 3.4.1 and 3.4.2, equations 3.2 and
3.6). The peak assumptions are that every context is ready in every cycle, so
that the grant moves on each cycle, that both frame write ports write words
drawn at random, that slots are read at random, and that every crossbar
output takes a token from an input drawn anew in every cycle. The simulated
rate is the mean over a unit's bits in the RTL run, and every unit must reach
90% of its estimate (``make check-activity``).

.. list-table:: Toggle rates per bit and cycle, run test=peak_workload,seed=1
   :header-rows: 1

   * - Unit
     - Bits
     - Estimate
     - Simulated
     - Ratio
     - Ratio, bench of 2679538
   * - Crossbar input port registers
     - 390
     - 0.497
     - 0.459
     - 92%
     - 92%
   * - Crossbar head select
     - 390
     - 0.497
     - 0.459
     - 92%
     - 92%
   * - Crossbar token data mux
     - 390
     - 0.497
     - 0.459
     - 92%
     - 92%
   * - Crossbar output registers
     - 390
     - 0.497
     - 0.459
     - 92%
     - 92%
   * - Frame store words
     - 24,576
     - 0.0104
     - 0.0105
     - 100%
     - 42%
   * - Frame context mux
     - 1,024
     - 0.500
     - 0.502
     - 100%
     - 50%
   * - Frame slot select
     - 512
     - 0.500
     - 0.499
     - 100%
     - 100%
   * - T and X operand registers
     - 1,024
     - 0.500
     - 0.499
     - 100%
     - 100%

With the bench of 2679538 the frame store read path fell short for two
reasons. Only write port 0 was used, so the words changed at half the
estimated rate, and slots 2 and 3 were never written. Their words were equal
in every context, so half of the context mux never toggled when the grant
moved. The estimate takes the inputs of a multiplexer as independent of one
another (section 3.4.2, equation 3.5), which equal words are not. Min and max
opcodes lowered the word rate further, since their results mostly repeated
the kept constant.

The crossbar units stay at 92% because of two of the token's fields. The slot
field is set by the sender's template, and every token of the workload goes
to slot 0, so its two bits never toggle. The tag field is the issuing
context, and with every context ready the round-robin select issues the
contexts in order, so the tags on a port count from 0 to 23. The low bit then
toggles in every cycle and the high bits rarely, which bits without
dependence between cycles cannot represent (section 2.2.3.2), and the field
reaches 80% of its estimate. The 32 value bits reach 100%.

Nets that the gate-level run of the window leaves without a transition are
raised to their estimated rates in a second case of the IR analysis. It adds
2.50 mW to the 72.39 mW of run r1 (2679538), and 0.35 mV on VDD and 0.71 mV on VSS to
the drops at 1.25 times (see Power grid).

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - peak_workload
     - Peak workload, throughput and ready contexts
   * - accumulate
     - Four contexts per tile of the form acc = acc op k with k kept, which
       must also reach the throughput target
   * - latency
     - Landing time between every pair of rows
   * - config
     - Configuration packets, reserved sub-addresses and rewrites
   * - contention, backpressure, collision, order
     - Arbitration, credits withheld by the router and the collision outcomes
   * - review, sweep
     - Review cases and sweeps over every slot, template and opcode
   * - reset
     - Reset pulses in mid-traffic with the router's release skewed
   * - scan_clock
     - Functional traffic on scan_clk with test_mode at 1

In the scan_clock run the cluster is reset on core_clk, then test_mode is set
while both clocks are low, and the cluster runs on scan_clk with scan_en at 0.
Tokens go out directly and through a second tile, templates are rewritten, and
an rst_n pulse must leave every context active and grant no credits. Every
token is expected in its exact scan_clk cycle, so a cluster that clocks on
the falling edge of scan_clk delivers each one a cycle early.

.. list-table:: Function checks, signoff run with lock, design, bench, coverage and mutants
   :header-rows: 1

   * - Check
     - Bench of feb7e73
     - Bench of e3edcfe (signoff on 95ab4ec)
     - Release 1.1's runs (rel11 on f26d5b1, rel12 on 3d06c67: the same figures)
   * - Mutants caught, all modules
     - 29 of 30 (the inverted scan_clk input of the clock mux survived)
     - 30 of 30, one more proved equivalent
     - 30 of 30, one more proved equivalent
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Branches covered
     - 103 of 104 (the scan_clk arm of the clock mux)
     - 100 of 100
     - 100 of 100
   * - Lines covered
     - 201 of 201
     - 205 of 205
     - 205 of 205

Protocol model checking
-----------------------

The link protocol and the crossbar input pipeline are model-checked with
Murphi models run by rumur (``make model``). Each model runs in under five
minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Properties
   * - Link
     - One link in each direction between the cluster and the router: sender
       credit counter and output register, receiver port register, two-entry
       buffer with bypass and credit register, grant pulses after reset, one
       reset pulse during traffic with the router's entry and release skewed
       by up to 2 cycles either way
     - No token without room, no credit count above 3, no grant merged with
       a return, exactly 3 credits held once the link is idle, tokens in
       order, no deadlock
   * - Pipeline
     - Link input 8 cycle by cycle: port register, buffer, bypass, credit
       register, and both the decoder path and the data path to one tile
     - Configuration and data take effect in the order sent, never two at one
       edge, no overflow, no lost credit, no deadlock

The link model leaves out token values and routing, and treats contention as
a free choice of taken or not taken in each cycle. The router's input is
assumed to be built like the cluster's link input. The pipeline model leaves
out reset skew, which the link model covers, and the other crossbar inputs
appear only as a head that is not granted.

The first run of the link model showed that a port register loaded at every
edge loses the third token of a blocked input, so the port register holds
while the buffer is full (see the interface specification, Crossbar inputs).
The models also fix three rules that the interface specification states: the
link grant delay of 4 cycles must be at least the router's release skew
(delays of 4 tolerate a skew of up to 4, and fail at 5), the three grant
pulses must fall in consecutive cycles so that no grant merges with the first
returned credit, and the router's credit counter must be reset with the
cluster. Each property is seen to fail on a broken variant kept under
``tests/cases/protocol``.
