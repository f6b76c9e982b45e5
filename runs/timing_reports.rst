Hand-off timing reports
=======================

``make handoff-timing`` (``scripts/timing_report.tcl``) writes the timing
reports delivered with both levels into ``build/handoff/timing/``, one file
for each level, mode, corner and check (``dfc_tile_func_slow_setup.rpt`` and
so on). Each OpenSTA session reads one corner only, the final netlist and
SPEF of its level and the committed SDC of its mode. The cluster is timed
with the tiles as instances of their Liberty view of the same corner, as
sign-off times it. Clocks are propagated, and the SPEF is read again after
the SDC because of its ``set_load``.

Every report opens with its inputs, then a summary by path group (endpoints,
failing endpoints, WNS and TNS), then the ten worst paths of each group with
the launch and capture clock paths expanded. Port paths form the groups
in2reg, reg2out and in2out, and all other paths stay in the group of their
capture clock, which includes the clock-gate enables. At the cluster level a
tile pin counts as a register pin. The last line of the summary counts every
endpoint once at its worst slack and must equal the worst slack that the
timer finds without groups. A missing input, a module without a timing
model, a message while the SDC or SPEF is read, a driver without
parasitics, or a check without a single timed path stops the session with
``FAIL``.

The figures below are from run rel13, the build of release 1.2, made by
``make handoff-timing`` on its final databases with the scripts and
constraints of 614e060. The table's rows come from the reports' summaries and
from sign-off's slack items of the same run (``scripts/timing_reports_table.py``,
which generates the table).

Results
-------

Slack is in ps. The last column is the worst slack of sign-off's own timing
in the same mode and corner (rel13, third pass). No endpoint fails in any
report, and no session stopped with ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Endpoints
     - Failing
     - WNS
     - TNS
     - Sign-off
   * - dfc_tile
     - func
     - SS
     - setup
     - 9,596
     - 0
     - +10.5
     - 0
     - +10.526
   * - dfc_tile
     - func
     - SS
     - hold
     - 9,596
     - 0
     - +23.2
     - 0
     - +23.214
   * - dfc_tile
     - func
     - FF
     - setup
     - 9,596
     - 0
     - +186.3
     - 0
     - +186.340
   * - dfc_tile
     - func
     - FF
     - hold
     - 9,596
     - 0
     - +6.5
     - 0
     - +6.527
   * - dfc_tile
     - shift
     - SS
     - setup
     - 9,446
     - 0
     - +8,899.5
     - 0
     - +8,899.500
   * - dfc_tile
     - shift
     - SS
     - hold
     - 9,446
     - 0
     - +23.2
     - 0
     - +23.214
   * - dfc_tile
     - shift
     - FF
     - setup
     - 9,446
     - 0
     - +9,075.3
     - 0
     - +9,075.300
   * - dfc_tile
     - shift
     - FF
     - hold
     - 9,446
     - 0
     - +6.5
     - 0
     - +6.527
   * - dfc_cluster
     - func
     - SS
     - setup
     - 5,132
     - 0
     - +11.6
     - 0
     - +11.577
   * - dfc_cluster
     - func
     - SS
     - hold
     - 5,131
     - 0
     - +18.0
     - 0
     - +18.002
   * - dfc_cluster
     - func
     - FF
     - setup
     - 5,132
     - 0
     - +284.5
     - 0
     - +284.490
   * - dfc_cluster
     - func
     - FF
     - hold
     - 5,131
     - 0
     - +4.9
     - 0
     - +4.856
   * - dfc_cluster
     - shift
     - SS
     - setup
     - 5,037
     - 0
     - +551.6
     - 0
     - +551.580
   * - dfc_cluster
     - shift
     - SS
     - hold
     - 5,036
     - 0
     - +15.6
     - 0
     - +15.573
   * - dfc_cluster
     - shift
     - FF
     - setup
     - 5,037
     - 0
     - +573.5
     - 0
     - +573.530
   * - dfc_cluster
     - shift
     - FF
     - hold
     - 5,036
     - 0
     - +3.5
     - 0
     - +3.528

The worst setup in func is the S path in the tile and a crossbar path into
a clock gate's enable in the cluster. In shift the tile's worst is the same
S path against the 10 ns scan clock, and the cluster's is the 600 ps bound
on ``rst_n``.

Summary by path group
---------------------

Tile, func, setup at SS::

   group           endpoints  failing        WNS          TNS
   core_clk             9462        0       10.5          0.0
   in2out                  0        0          -            -
   in2reg                 96        0       57.2          0.0
   reg2out                53        0      141.5          0.0
   all                  9596        0       10.5          0.0

Tile, func, hold at FF::

   group           endpoints  failing        WNS          TNS
   core_clk             9462        0        6.5          0.0
   in2out                  0        0          -            -
   in2reg                 96        0       13.2          0.0
   reg2out                53        0       49.1          0.0
   all                  9596        0        6.5          0.0

Cluster, func, setup at SS::

   group           endpoints  failing        WNS          TNS
   core_clk             4855        0       11.6          0.0
   in2out                  0        0          -            -
   in2reg                199        0       82.5          0.0
   reg2out               136        0       73.3          0.0
   all                  5132        0       11.6          0.0

Cluster, shift, hold at FF::

   group           endpoints  failing        WNS          TNS
   scan_clk             4762        0        5.9          0.0
   in2out                  0        0          -            -
   in2reg                186        0        3.5          0.0
   reg2out               136        0       38.5          0.0
   all                  5036        0        3.5          0.0

The groups asynchronous, path delay and gated clock are empty in all four
and are left out here. The worst hold of the cluster in shift is the link
input ``link_in0_data[3]`` into its port register, against the router's hold
budget of 0 ps.
