Tile sizing by synthesis
========================

The tile was synthesized at CONTEXTS 16 and 24 with the settings of
``flow/dfc_tile/config.mk`` (slow corner, LVT, no adder map, ``-noabc``,
DFFHQx4 barred). The parameter is set through ``VERILOG_TOP_PARAMS``, so the
RTL default of 24 is not touched. Counts are Yosys ``stat`` after mapping,
before the scan swap.

.. code-block:: text

   make -f <top Makefile> tile-sizing

   ctx16:  15244 2.17E+03 cells
           Chip area for module '\dfc_tile': 2165.202900
   ctx24:  20609 2.94E+03 cells
           Chip area for module '\dfc_tile': 2936.951460

=========  ======  ===============  ========  ===========
CONTEXTS   Cells   Cell area (um2)  Flops     Clock gates
=========  ======  ===============  ========  ===========
16         15,244  2,165            3,462     111
24         20,609  2,937            4,673     151
=========  ======  ===============  ========  ===========

Each context adds about 670 cells and 151 flops (128 frame bits, 4 presence
bits, the template pointer and the per-context copy). No setting from 8 to 24
reaches the planned 26,000 cells, and 24 is the nearest, so CONTEXTS stays at
24. The tile is about 5,400 cells short of the estimate, which leaves the
all-levels count at synthesis near 179,000 (eight tiles and the cluster's own 14,000)
against 222,000. No logic is added to make up the difference.

The RTL changed during these runs. The first snapshot, before the ALU adder
and the prefix OR were rewritten, gave 20,481 cells at 16 and 28,538 at 24.
The counts above are from the RTL with the output queue's credit select
rewritten, which is the RTL that was placed.

Synthesis settings
------------------

The stock adder map and the generic ABC pass were compared with the chosen
settings at CONTEXTS 24, on the RTL before the credit select was rewritten, timed at SS with ideal clocks and no
wires after the scan swap.

================================  ======  ===============  ==========================
Settings                          Cells   Cell area (um2)  Worst register path (ps)
================================  ======  ===============  ==========================
stock adder map, ABC in synth     22,222  3,105            -131 (ALU into w_result_q)
no adder map, ``-noabc``          20,477  2,925            met (worst end is a port)
================================  ======  ===============  ==========================

The stock run also maps 111 HAxp5 cells, which the platform bars everywhere
else. The chosen settings are smaller and faster, so they are kept. In both
runs the worst endpoint is ``u_output.reserved_q`` behind ``tok_out_credit``
(-151 ps and -198 ps), which the placement record discusses.
