Release 1.2: select, IR at peak power, hand-off constraints
===========================================================

Three faults were mended in one new layout, run rel13: ``make signoff``
from a fresh clone of f05dc8e with an empty ``build/``.

Select starvation
-----------------

The select kept one round-robin pointer for all contexts, and the pointer
moved on every grant. A sending context is held only by the shared limit of
four reserved output slots, so while the senders waited, the non-sending
contexts were granted and the pointer went back in front of the first
sender. Each time a slot freed, that sender won. With context 0 always ready
and never sending and contexts 1 and 2 always ready and sending, one token
leaving every third cycle went to context 1 each time, and context 2 never
issued.

The select now has two classes, sending and non-sending, each with its own
pointer that moves only on a grant of its class. When both classes have a
ready context, the class that was not granted last goes first
(``rtl/dfc_tile_select.v``, ``rtl/dfc_tile_select_class.v``). The crossbar's arbiters were checked for the same pattern:
their pointer moves only when the output has a credit, and every requester of
an output is held by that one credit, so none of them is held alone.

The bench's latency run now ends with the select test: tiles 0 and 1 each
run one always-ready local context and two always-ready senders into
link_out0, whose credits return two cycles after each token.

.. list-table::
   :header-rows: 1

   * - RTL
     - link_out0 tokens in 3,000 cycles
     - Tile 0, contexts 9 and 17
     - Tile 1, contexts 9 and 17
     - Bench
   * - d028ba8, one pointer
     - 3,000
     - 1,500 and 0
     - 1,500 and 0
     - FAIL
   * - 9b78f17, two classes
     - 3,000
     - 750 and 750
     - 750 and 750
     - PASS

The peak workload still issues 8,000 operations per 1,000 cycles. The S path
is the tile's worst at sign-off, +10.5 ps at SS from ``cfg_index_q[3]`` to
``t_operand_a_q[11]``. Synthesis of the tile went from 21,361 cells
(d028ba8, synthesized again on this machine) to 20,739.

Sign-off's mutation check on the tile left one survivor in rel13: the room
term of context 11 with its sends bit stuck at 1, which holds a non-sending
context while the output queue is full. The backpressure test now loads
tiles 1 and 3 with a generator and 23 local accumulators each while
link_out0 is held, and checks that every accumulator issues. With that
mutant planted by hand the old bench passed and the new one fails, and so it
does at each of the 24 context numbers.

The cluster's mutation check in rel13 left three survivors in the new
select, all caught by the bench now:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that catches it
   * - Bit 11 of the non-sending pointer's reset value inverted
     - Reset run: all 24 contexts made ready as non-senders at once must
       issue in order from context 0, shown by a probe token timed one edge
       after each expected local write, whose value a late write would keep
   * - One term of the sending class's masked prefix network stuck at 0
     - Order run: 62 sets of always-ready senders on all eight tiles, each
       tile's tokens in exact cyclic order; the sets come from
       ``scripts/select_sets.py``, which shows that every one of the 1,333
       faults of the sending class's two prefix networks that can change a
       grant is caught from every pointer (107 faults can't change one)
   * - The class turn left out of the reset (control)
     - Reset run: a sender made ready in the cycle that a non-sender is must
       leave exactly one cycle after its earliest cycle

Bit 0 of either pointer's reset value can't change a grant. The
non-sending class's prefix networks are exercised only by the reset run's
first round, because a non-sending grant makes no token and its order shows
only in the timing of frame writes.

IR drop at the power of the peak workload
-----------------------------------------

Sign-off averaged power over the whole bench run, configuration and drain
included, and judged each level's drop at that power. Both ``[power]``
tables now count activity over the peak window that the bench prints
(``peak_window_start_ns`` to ``peak_window_end_ns``, 622 to 1,733 ns).

Run w9's tile read 3.83 mV at 5.737 mW over the whole run, with its worst
node at the output buffers along the south edge, which drive the 45 fF
budget of each output. Scaled to the peak window by the tile's power ratio
that is about 5.3 mV against the 4.2 mV share. The drop along a rail grows
with the square of the distance between the straps that feed it, so the M5
straps now stand at half the M6 pitch (2.7 um).

.. list-table::
   :header-rows: 1

   * - Tile
     - Power
     - VDD
     - VSS
     - Share
   * - w9, M5 at 5.4 um, whole run
     - 5.737 mW
     - 3.83 mV
     -
     - 4.2 mV
   * - rel13, M5 at 2.7 um, peak window
     - 7.938 mW
     - 2.24 mV at ``output2477``
     - 1.46 mV
     - 4.2 mV

Hand-off constraints
--------------------

The committed SDCs source the sign-off installation's SDC procedures and take
each port delay from ``at_mean_arrival``, which names a reference pin only
once the clock tree is built and the clocks are propagated. Copied into the
hand-off, they could not be read without those procedures, and in the usual order
of reading every link budget was taken from the ideal edge. ``make
handoff-sdc`` (``scripts/handoff_sdc.tcl``) now opens each level and mode on
its final netlist and SPEF with the tree built, reads the committed SDC and
writes it back with ``write_sdc``, so that every port delay names its
reference pin. ``scripts/handoff_sdc_check.tcl`` reads each written SDC alone
in ``sta`` and compares the port paths' worst slack with the committed SDC's
at SS and FF. It fails on a copy that still sources those procedures and on one
with a reference pin removed (``tests/cases/handoff_sdc.tcl``).

The reference pin is chosen with all three corners loaded, so one pin serves
every corner, while sign-off picks the nearest register at each corner on
its own. On a tile routed from 9b78f17 (the grid of release 1.1), the port
slack from the resolved SDC differed from sign-off's by 0.07 ps at SS and
0.23 ps at FF. In rel13 the cluster's SDCs take
``u_xbar.u_link_out0.u_output.out_data[37]$_DFF_P_/CLK`` as the reference
of all 561 port delays and the tile's take
``u_frame.g_context[16].g_slot[0].value_q[30]$_DFF_P_/CLK`` for 296. The
cluster's worst setup at SS is +11.6 ps from either SDC, as sign-off reads
it, and its worst hold at FF in func is +5.1 ps from the resolved SDC
against sign-off's +4.9 ps. Every check of the resolved SDCs passed in
rel13, and both bad inputs failed.

Cluster ECO: far-row tile outputs
---------------------------------

The first sign-off of rel13's cluster failed ``electrical`` on two pins:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_xbar.u_input7.port_data[36]$_DFF_P_/D 0.3971 ns (at most 0.32),
        u_xbar.u_input7.port_data[33]$_DFF_P_/D 0.3681 ns (at most 0.32)

Each is a token output of ``u_tile7`` in the far row, wired straight to its
input register in the band, about 100 um away. The tile's output buffer
can't be sized from the cluster, and repair_design judges the net from
placement, where it passes. The ECO now splits each net that a tile output
drives and whose load stays over 288 ps on the extracted wires, with a
BUFx4f two rows below the tile pin (``eco_split_tile_outputs``). In rel13
this split 16 nets of ``u_tile5`` to ``u_tile7``, from 288.4 to 397.1 ps.

The second ECO then signed off at -19.6 ps of setup on a band path
(``u_xbar.u_input3.port_data[39]`` to ``u_xbar.u_output4.out_data[19]``,
6 endpoints) that the first ECO had sized to pass. ``insert_buffer`` had
left the whole design on placement estimates, so repair_timing found no
miss. The extraction is now read again after the split, and the third ECO
sized the same path.

.. list-table::
   :header-rows: 1

   * - Cluster ECO
     - Commit
     - Worst slew at SS
     - Setup at SS
     - Sign-off
   * - First, sizing only
     - f05dc8e
     - 397.1 ps, 2 pins over
     - met
     - FAIL ``electrical``, ``record``
   * - Second, split on estimates
     - 3250514
     - met
     - -19.6 ps
     - FAIL ``slack``, ``record``
   * - Third, split and extraction read again
     - 614e060
     - 302.6 ps
     - +11.6 ps
     - FAIL ``record`` (power), renewed

Sign-off of rel13
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - dfc_tile
     - dfc_cluster
   * - Setup at SS
     - +10.5 ps
     - +11.6 ps
   * - Hold, worst corner
     - +6.5 ps (FF)
     - +3.5 ps (FF, shift)
   * - Power over the peak window
     - 7.938 mW
     - 73.41 mW
   * - IR drop, VDD and VSS
     - 2.24 and 1.46 mV (4.2 mV share)
     - 4.94 and 4.90 mV (12.6 mV share)
   * - Cell area
     - 3,998.2 um2
     - 1,974.5 um2
   * - Signal wire
     - 150,099 um
     - 258,277 um
   * - Router markers
     - 0
     - 0

The project's flat timing passed at every corner in both modes (setup
+10.6 ps at SS, hold +5.9 ps at FF), and the skew over all registers was
40.9 ps at SS and 38.1 ps at FF against 55.6 ps. The tiles' registers sit
15.5 ps after the band's at SS, and each tile's clock insertion in the flat
check is 187.5 to 187.9 ps.

Release verdict
---------------

``signoff run`` of both levels on a fresh clone of ee3623b, with ``build/``
linked to rel13's, each level into a folder of its own:

.. code-block:: text

   SIGNOFF PASS dfc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both mutation checks caught 30 of 30 mutants and 20 of 20 control mutants.
The lock is not applicable in a clone outside the project's own checkout;
``signoff lock`` in the project's checkout gave LOCK PASS.
