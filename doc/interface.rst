======================
Badlands-DFC interface
======================

The cluster ``dfc_cluster`` and the tile ``dfc_tile`` run on one clock in
functional mode, the muxed clock that is ``core_clk`` when ``test_mode`` is
low. Cycle k is the clock period between edge k-1 and edge k, and edge k ends
cycle k. A register loaded at edge k shows its new value during cycle k+1.
Every signal is active high except ``rst_n``.

Ports
=====

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock, outside delay
     - Inside the cluster
   * - core_clk
     - in
     - 1
     - 900 MHz
     - Clock mux, selected when test_mode = 0
   * - scan_clk
     - in
     - 1
     - 100 MHz, shift only
     - Clock mux, selected when test_mode = 1
   * - rst_n
     - in
     - 1
     - Asynchronous
     - Two-flop synchronizer
   * - test_mode
     - in
     - 1
     - Static
     - Clock mux select, holds the internal reset inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - Test enable of every clock gate, and each tile's scan_en
   * - scan_in, scan_out
     - in, out
     - 36 each
     - scan_clk
     - Scan chains (see the scan chain map in the integration notes)
   * - cluster_id
     - in
     - 6
     - Static
     - Register cluster_id_q, used by the routing
   * - link_in0_valid, link_in0_data
     - in
     - 1, 48
     - core_clk, 445 ps
     - Port register of crossbar input 8
   * - link_in1_valid, link_in1_data
     - in
     - 1, 48
     - core_clk, 445 ps
     - Port register of crossbar input 9
   * - link_in0_credit, link_in1_credit
     - out
     - 1 each
     - core_clk, 445 ps
     - Credit register of crossbar input 8 and 9
   * - link_out0_valid, link_out0_data
     - out
     - 1, 48
     - core_clk, 445 ps
     - Output register of crossbar output 8
   * - link_out1_valid, link_out1_data
     - out
     - 1, 48
     - core_clk, 445 ps
     - Output register of crossbar output 9
   * - link_out0_credit, link_out1_credit
     - in
     - 1 each
     - core_clk, 445 ps
     - Send decision of crossbar output 8 and 9, not registered

Tile ports
----------

The token, configuration and reset inputs are registered inside the tile,
and the token output leaves from a register. ``tok_out_credit`` is the one
functional input that is used without a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Inside the tile
   * - clk
     - in
     - 1
     - Muxed clock from the cluster tree
   * - rst_n
     - in
     - 1
     - Synchronous, retimed by one register
   * - scan_en
     - in
     - 1
     - Test enable of every clock gate
   * - scan_in, scan_out
     - in, out
     - 4 each
     - Four scan chains
   * - tok_in_valid, tok_in_data
     - in
     - 1, 48
     - Input register, always accepted
   * - tok_out_valid, tok_out_data
     - out
     - 1, 48
     - Output register
   * - tok_out_credit
     - in
     - 1
     - Send decision, not registered
   * - cfg_valid, cfg_kind, cfg_index, cfg_data
     - in
     - 1, 1, 5, 32
     - Configuration register

In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is not read at both
levels. The chains are stitched after synthesis.

Formats
=======

Token
-----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:42
     - cluster
     - Destination cluster
   * - 41:39
     - pe
     - Destination tile
   * - 38:34
     - tag
     - Context index. Tags 24 to 31 mark a configuration packet.
   * - 33:32
     - slot
     - Operand slot 0 to 3
   * - 31:0
     - value
     - Operand value

A token is a configuration packet when tag[4:3] is 2'b11. No context uses
these tags at any legal CONTEXTS, so the header needs no separate type field.

Configuration packets
---------------------

Configuration packets are accepted only on the link inputs. The pe field
selects the tile, and the cluster field is ignored. The sub-address is
{tag[2:0], slot[1:0]}, which is 5 bits.

.. list-table::
   :header-rows: 1

   * - Sub-address
     - Tag and slot
     - Action
   * - 0 to 15
     - Tag 24 to 27, any slot
     - Template write. The template index is the sub-address and the value is
       the template word.
   * - 16
     - Tag 28, slot 0
     - Context initialization. The value is the init word.
   * - 17 to 31
     - Tag 28 with slot 1 to 3, tags 29 to 31
     - Reserved. The packet is consumed and has no effect.

The decoder also consumes without effect a template write whose bit 25 is 1
and whose bits 30:26 are 24 or more. A tile cannot emit a configuration
packet for this reason.

Template word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Opcode
   * - 5:4
     - src_a slot
   * - 6
     - keep_a
   * - 8:7
     - src_b slot
   * - 9
     - keep_b
   * - 10
     - Local enable
   * - 12:11
     - Local slot
   * - 13
     - Remote enable (the operation sends a token)
   * - 15:14
     - Remote slot
   * - 18:16
     - Remote pe
   * - 24:19
     - Remote cluster
   * - 25
     - Remote tag override
   * - 30:26
     - Remote tag, used when bit 25 is 1
   * - 31
     - Reserved, ignored

The token sent by an operation carries the remote cluster, pe and slot of the
template, and the result as its value. Its tag is the remote tag when bit 25
is 1 and the index of the issuing context otherwise.

Init word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Context index
   * - 11:8
     - Template pointer
   * - Others
     - Ignored

A tile ignores an initialization whose context index is CONTEXTS or more.

Configuration bus
-----------------

The bus runs from the decoder output register to every tile.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - cfg_valid
     - 1 per tile
     - One-hot by the pe field of the packet
   * - cfg_kind
     - 1
     - 0 for a template write, 1 for a context initialization
   * - cfg_index
     - 5
     - Template index (bit 4 is 0) for kind 0, value[4:0] for kind 1
   * - cfg_data
     - 32
     - Value of the packet

The bus carries at most one operation per cycle.

Opcodes
-------

Operand a comes from src_a and b from src_b. Both are 32 bits.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - ADD
     - a + b
   * - 1
     - SUB
     - a - b
   * - 2
     - SLT
     - 1 if a < b as signed numbers, else 0
   * - 3
     - SLTU
     - 1 if a < b as unsigned numbers, else 0
   * - 4
     - MIN
     - Signed minimum
   * - 5
     - MAX
     - Signed maximum
   * - 6
     - MINU
     - Unsigned minimum
   * - 7
     - MAXU
     - Unsigned maximum
   * - 8
     - AND
     - a & b
   * - 9
     - OR
     - a | b
   * - 10
     - XOR
     - a ^ b
   * - 11
     - SLL
     - a << b[4:0]
   * - 12
     - SRL
     - a >> b[4:0], logical
   * - 13
     - SRA
     - a >>> b[4:0], arithmetic
   * - 14
     - SEQ
     - 1 if a == b, else 0
   * - 15
     - PASS
     - a

Tile
====

State
-----

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Reset value
   * - active[c]
     - 1 bit per context
     - 0
   * - pointer[c]
     - 4 bits per context
     - Not reset
   * - copy[c]: src_a, keep_a_eff, src_b, keep_b_eff, sends
     - 7 bits per context
     - Not reset
   * - presence[c][0..3]
     - 4 bits per context
     - 0
   * - frame[c][0..3]
     - 4 x 32 bits per context
     - Not reset
   * - Template store
     - 16 x 32 bits
     - Not reset
   * - Round-robin pointer
     - Last granted context
     - Context 0 has highest priority
   * - T, X and W stage valid
     - 1 bit each
     - 0
   * - Output queue
     - 4 x 48 bits
     - Empty
   * - Output register valid
     - 1 bit
     - 0
   * - credit_count
     - 0 to 3
     - 0
   * - Input register valid, configuration register valid
     - 1 bit each
     - 0

The copy holds keep_x_eff = keep_x and not (local enable and local slot =
src_x), and sends = remote enable. A source that is also the local
destination is always consumed.

Input
-----

``tok_in_valid`` and ``tok_in_data`` are loaded into the input register at
every edge. During the next cycle the token is arriving, and at the edge that
ends that cycle it writes frame[tag][slot] through port 0 and sets
presence[tag][slot]. This happens only if tag < CONTEXTS and active[tag] is 1
in the arriving cycle. Otherwise the token is dropped. The tile ignores the
cluster and pe fields. A token at the pins in cycle k is visible to the ready
test in cycle k+2.

Configuration
-------------

``cfg_valid``, ``cfg_kind``, ``cfg_index`` and ``cfg_data`` are loaded into
the configuration register. The cycle in which the register holds a valid
operation is the apply cycle, and the operation takes effect at the edge that
ends it. An operation at the pins in cycle k is applied at edge k+1.

A template write sets template[index] to the data, and every context with
pointer[c] = index reloads its copy from the data.

A context initialization with index < CONTEXTS sets active[index] to 1,
pointer[index] to data[11:8], and copy[index] from template[data[11:8]] as
the store holds it in the apply cycle. It also clears presence[index][0..3].

In the apply cycle the affected contexts are excluded from the grant. For a
template write these are all contexts with pointer[c] = index, and for an
initialization it is the context named. Other contexts issue as usual.

Ready and select
----------------

A context c is ready when all of these hold:

- active[c] is 1
- presence[c][src_a] and presence[c][src_b] are set (one bit when both name
  one slot)
- sends[c] is 0, or fewer than 4 output slots are reserved
- c is not affected by a configuration operation in its apply cycle

The reserved count is the number of sending operations in T, X and W plus the
entries in the output queue. At most one context is granted per cycle. The
contexts with sends[c] = 1 and those with sends[c] = 0 are two classes, and
each class has its own last granted context. Within a class, the candidate is
the first ready context of that class after the class's last granted one,
wrapping around. When only one class has a ready context, its candidate is
granted. When both have one, the candidate of the class that was not granted
in the most recent cycle with a grant is granted. After reset no context has
been granted, and a non-sending candidate goes first. At the edge that ends S, presence[g][src_a] is cleared unless
keep_a_eff is set, and presence[g][src_b] is cleared unless keep_b_eff is
set. A slot named twice is cleared if either source clears it. The operands
are captured at the same edge from the frame as it is during S.

At any edge, a presence bit becomes 0 if an initialization of its context is
applied. Otherwise it becomes (current and not clear) or set by port 0 or set
by port 1.

Execution
---------

T reads template[pointer[g]] as the store holds it during T. X computes the
result. At the edge that ends W, a local result is written to frame[g][local
slot] through port 1 with its presence bit set, if local enable is 1. If
remote enable is 1, the token goes to the output register when the queue is
empty and a send is allowed, and into the queue otherwise.

Output port
-----------

``tok_out_valid`` is asserted for exactly one cycle per token.
A send is allowed when credit_count is not 0 or ``tok_out_credit`` is
asserted in that cycle. At each edge, a token is sent if a send is allowed and
the queue holds a token or W has one. The queue head goes first. The counter
then becomes credit_count + tok_out_credit - send. The count starts at 0 and
the crossbar grants three credits after reset.

Tile latency
------------

.. list-table::
   :header-rows: 1

   * - From
     - To
   * - Token at tok_in pins, cycle k
     - Visible to the ready test, cycle k+2
   * - Configuration at cfg pins, cycle k
     - Applied at edge k+1
   * - Issue in S, cycle c
     - Local result visible to the ready test, cycle c+4
   * - Issue in S, cycle c
     - tok_out_valid, cycle c+4 (queue empty, send allowed)
   * - tok_out_credit, cycle k
     - Send allowed at edge k

A context of the form acc = acc op k is ready every four cycles. An
uncontended token lands in the destination frame at edge c+7 and the
dependent context can be granted in cycle c+8.

Cluster
=======

Crossbar inputs
---------------

Inputs 0 to 7 are the tiles and inputs 8 and 9 are the links. Each input has
a port register, loaded from the sender at every edge, and a two-entry FIFO
behind it. The head is the oldest FIFO entry, or the port register when the
FIFO is empty. A head that is granted is removed at that edge. A valid token
in the port register that was not removed moves into the FIFO at the same
edge when the FIFO has room.

When the FIFO is full, the port register holds its token instead of
loading, and the token moves into the FIFO at the next edge. The sender has used all three credits in that
case, so no token arrives at that edge. Without the hold, the third token of
a blocked input would be lost.

The credit register of an input is set for one cycle after each edge that
removes a head. After reset it also carries three grant pulses. Tile inputs
see them in cycles 2, 3 and 4 after the cluster reset ends, and link inputs
in cycles 4, 5 and 6.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Head
     - Destination
   * - Tile i, 0 to 3
     - cluster field differs from cluster_id_q
     - Link output 0
   * - Tile i, 4 to 7
     - cluster field differs from cluster_id_q
     - Link output 1
   * - Tile i
     - cluster field equals cluster_id_q
     - Tile output given by the pe field
   * - Link 0 or 1
     - tag 24 or more
     - Decoder
   * - Link 0 or 1
     - tag below 24
     - Tile output given by the pe field, cluster field ignored

A token can be sent to its own tile.

Crossbar outputs
----------------

Each output has a round-robin arbiter over the inputs whose head names it.
The search starts at the input after the last one granted, and after reset
input 0 has highest priority. The output register holds valid for one cycle
per token. Tile outputs always accept. A link output grants only when
credit_count is not 0 or its ``link_outN_credit`` is asserted in that cycle,
and its counter follows the same rule as the tile counter with a maximum of
3. Tokens from one input to one output stay in order.

Decoder
-------

Link heads that are configuration packets request the decoder. The decoder
takes one per cycle, round-robin between the two links with link 0 first
after reset. Taking a packet removes the head and returns a credit in the
same way as a crossbar grant. The decoder output register drives the
configuration bus. A dropped packet is taken but produces no ``cfg_valid``.
A configuration packet at the pins in cycle k is applied by the tile at edge
k+3, the same edge at which a data token at the pins in cycle k writes the
frame.

Cluster state
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Reset value
   * - Port register and FIFO of each input
     - Empty
   * - Credit register of each input
     - 0, then the grant pulses
   * - Output register of each output
     - Not valid
   * - Arbiter pointer of each output
     - Input 0 first
   * - Link output credit counts
     - 0
   * - Decoder output register
     - Not valid
   * - Decoder pointer
     - Link 0 first
   * - cluster_id_q
     - Not reset, loaded from cluster_id
   * - Reset synchronizer
     - Not reset

Crossbar latency
----------------

.. list-table::
   :header-rows: 1

   * - From
     - To (uncontended)
   * - tok_out of a tile, cycle k
     - tok_in of the destination tile, cycle k+2
   * - tok_out of a tile, cycle k
     - link_out, cycle k+2
   * - link_in, cycle k
     - tok_in of the destination tile, cycle k+2
   * - link_in configuration packet, cycle k
     - cfg_valid at the tile, cycle k+2
   * - Head removed at edge k
     - Credit at the sender, cycle k+1

Link protocol
=============

Each link carries a 48-bit token with a valid, and credits return on a
separate wire as one-cycle pulses, one per token. A sender holds at most three
credits, sends only with a credit, and asserts valid for exactly one cycle per
token. A credit pulse is launched from a register and is used in the send
decision of the cycle in which it arrives. Credit counts start at 0 after
reset, and the receiver grants three credits as three one-cycle pulses.

Link input (router to cluster), starting with three credits at the router:

.. list-table::
   :header-rows: 1

   * - Cycle
     - link_in0_valid
     - Port register
     - Output register
     - link_in0_credit
     - Router credits
     - Router sends at the end
   * - 1
     - A
     -
     -
     - 0
     - 2
     - B
   * - 2
     - B
     - A, granted
     -
     - 0
     - 1
     - C
   * - 3
     - C
     - B, granted
     - A
     - 1 (for A)
     - 0
     - D, on the pulse
   * - 4
     - D
     - C, granted
     - B
     - 1 (for B)
     - 0
     - E, on the pulse

Link output (cluster to router) follows the same timing. For full rate, the
credit for a token that is valid at ``link_outN_valid`` in cycle k must be
asserted at ``link_outN_credit`` no later than cycle k+2. A later credit is
legal and lowers the rate.

.. list-table::
   :header-rows: 1

   * - Cycle
     - link_out0_valid
     - link_out0_credit
     - Cluster credits
   * - 1
     - A
     - 0
     - 2
   * - 2
     - B
     - 0
     - 1
   * - 3
     - C
     - 1 (for A)
     - 0
   * - 4
     - D
     - 1 (for B)
     - 0

The router must meet the requirements under Router requirements below.

Collisions and order
====================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Token (port 0) and local result (port 1) to one slot at one edge
     - The local result is stored and the presence bit is set.
   * - Write to a slot at the edge that ends S of its context
     - The issued operand is the old value. The new value is stored and the
       presence bit stays set.
   * - Presence set and S clear of one bit at one edge
     - The bit is set.
   * - Initialization and a presence set of one context at one edge
     - The bit is cleared. A token arriving in the apply cycle of an
       initialization of its active context is therefore lost.
   * - Token for a slot already present
     - The value is overwritten and the presence bit stays set.
   * - Token with tag CONTEXTS or more, or for an inactive context
     - Dropped.
   * - Template write to a template in use
     - Affected contexts are held out of S in the apply cycle. Operations
       granted earlier finish with the old template, including one whose T
       falls in the apply cycle. Later grants use the new template. Because
       the context cannot consume in the apply cycle, a token that a steady
       one-per-cycle stream lands on a consumed slot in the cycle before the
       apply cycle is overwritten by the next one, so a sender must not
       rewrite the template of a context it keeps feeding at full rate.
   * - Initialization of a context in use
     - The context is held out of S in the apply cycle and its presence bits
       are cleared at the apply edge. Operations in flight complete, and
       their local results can set presence again after the initialization.
       Order is the sender's responsibility.
   * - Initialization and a template write to the template it names
     - Cannot meet in one cycle. The initialization copies the store as it is
       in its apply cycle, including earlier writes.
   * - Source slot that is also the local destination
     - Consumed even when keep is set.
   * - Queue head and a W token in one cycle
     - The queue head is sent first and the W token enters the queue.
   * - Credit pulse and a send at one edge
     - The count is unchanged.
   * - Several heads requesting one crossbar output
     - Round-robin. Order is kept per input and output pair.
   * - Configuration packets at both link heads
     - The decoder takes one per cycle, round-robin. The other waits and
       blocks its link.
   * - Two tiles' tokens to one link output while the router withholds
       credits
     - Both wait. Each head blocks the later tokens of its input. Contexts
       that do not send keep issuing in those tiles, and sending contexts
       stop when 4 slots are reserved.

In these cases the order follows from the timing and arbitration rules above,
and a program must not depend on it: tokens that reach one slot from different sources, configuration on one link
against tokens on the other link, and tokens from one input to different
outputs. Configuration and data from one link take effect in the order sent.

A context can be initialized before its template is written, as long as no
token reaches it until the template write has been applied.

Reset
=====

``rst_n`` resets the core_clk domain, which is the whole functional design.
It is synchronized on both edges by two flops on the muxed clock. The cluster
internal reset is the synchronizer output, held inactive while ``test_mode``
is 1, so ``rst_n`` has no effect in shift mode. Each tile retimes the cluster
internal reset by one register, so the tile reset ends one cycle after the
cluster reset. The scan_clk domain has no reset. Cycle 0 after reset, for a
block, is the first cycle in which its internal reset is inactive.

``rst_n`` must be held low for at least 8 core_clk cycles, with core_clk
running and ``test_mode`` at 0. The length covers one cycle of sampling
uncertainty in the synchronizer, the one-cycle tile retiming, the two cycles
by which the router reset may differ from the cluster reset, one cycle for a
token or pulse launched just before a reset to reach a register that is
already in reset, and one reset edge at every register, which is 6 cycles,
with 2 cycles to spare.

A reset sets the values listed under Tile state and Cluster state. Tokens and
configuration operations in flight are lost. The frame store and the template
store keep their contents, but every context is inactive until it is
initialized. A template whose write was in flight when the reset began is
undefined. No input accepts a token while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Cycle after the cluster reset ends
     - Tiles
     - tok_out_credit
     - link_in0_credit, link_in1_credit
   * - 0
     - In reset, last cycle
     - 0
     - 0
   * - 1
     - Running
     - 0
     - 0
   * - 2
     - Running
     - 1
     - 0
   * - 3
     - Running
     - 1
     - 0
   * - 4
     - Running
     - 1
     - 1
   * - 5
     - Running
     - 0
     - 1
   * - 6
     - Running
     - 0
     - 1

A router that uses the first link grant sends at edge 4, so its first token is
valid at ``link_inN_valid`` in cycle 5.

Router requirements
-------------------

- The two router ports facing the cluster are reset from the cluster's
  ``rst_n``, and their reset ends within 2 core_clk cycles, earlier or later,
  of the end of the cluster internal reset.
- The router starts its three link-output credit pulses, in three
  consecutive cycles, no earlier than 4 cycles after its own reset ends.
- The router sends only with a credit, holds at most three, and uses a credit
  pulse in the cycle in which it arrives.
- The router returns one link-output credit per token, within the limit given
  under Link protocol for full rate.

Pin order
=========

All pins of both levels are on the south edge, from west to east. The
cluster's buses are placed bit 0 first, and the tile's buses with the highest
bit first. The other edges carry no pins.

.. list-table:: Cluster (router pin order, 283 pins)
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 48
     - link_in0_data[0] to link_in0_data[47]
   * - 49
     - link_in0_valid
   * - 50
     - link_in0_credit
   * - 51 to 98
     - link_out0_data[0] to link_out0_data[47]
   * - 99
     - link_out0_valid
   * - 100
     - link_out0_credit
   * - 101 to 118
     - scan_in[0] to scan_in[17]
   * - 119 to 136
     - scan_out[0] to scan_out[17]
   * - 137 to 142
     - cluster_id[0] to cluster_id[5]
   * - 143 to 147
     - test_mode, scan_en, rst_n, core_clk, scan_clk
   * - 148 to 165
     - scan_in[18] to scan_in[35]
   * - 166 to 183
     - scan_out[18] to scan_out[35]
   * - 184
     - link_out1_credit
   * - 185
     - link_out1_valid
   * - 186 to 233
     - link_out1_data[0] to link_out1_data[47]
   * - 234
     - link_in1_credit
   * - 235
     - link_in1_valid
   * - 236 to 283
     - link_in1_data[0] to link_in1_data[47]

.. list-table:: Tile (149 pins)
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 3
     - clk, rst_n, scan_en
   * - 4 to 7
     - scan_in[3] to scan_in[0]
   * - 8 to 11
     - scan_out[3] to scan_out[0]
   * - 12, 13
     - cfg_valid, cfg_kind
   * - 14 to 18
     - cfg_index[4] to cfg_index[0]
   * - 19 to 50
     - cfg_data[31] to cfg_data[0]
   * - 51
     - tok_in_valid
   * - 52 to 99
     - tok_in_data[47] to tok_in_data[0]
   * - 100
     - tok_out_credit
   * - 101
     - tok_out_valid
   * - 102 to 149
     - tok_out_data[47] to tok_out_data[0]
