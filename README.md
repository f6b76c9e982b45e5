# Badlands-DFC

Badlands-DFC is one cluster of a graph-analytics spatial accelerator: eight
dataflow processing tiles (`dfc_tile`, 24 thread contexts each, hardened once
and placed eight times) and a 10-port token crossbar with the configuration
decoder, the link ports and the clock and reset logic (`dfc_cluster`). It is
built in ASAP7 for a 900 MHz core clock. Work travels as 48-bit tokens over
two input and two output links to the mesh router that abuts the south edge.

The design is **not signed off**. Both levels are placed and the tile has its
clock tree. The cluster's clock tree, routing, GDS and the full sign-off runs
are open (see Open items).

![Placed cluster](runs/dfc_cluster_place.png)

Placed `dfc_cluster` (run place2): the eight tiles in two rows of four, the
crossbar band along the south edge (flops red, logic green, buffers orange),
M7 straps in grey. The placed tile is in `runs/dfc_tile_place.png`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, peak workload | 8,000 operations per 1,000 cycles | 8,000 | bench peak_workload, feb7e73 |
| Throughput, four acc = acc op k contexts per tile | 8,000 | 8,000 | bench accumulate, feb7e73 |
| Tile placed WNS at SS (ideal clocks, scan flops and clock gates in the netlist) | no worse than -56 ps | +0.3 ps | p6, 3a52d62 |
| Tile after its clock tree, SS setup and FF hold | met | -7.9 ps and -9.5 ps | p6 tree, 717334a |
| Tile clock insertion delay at SS | 200 ps (budget) | 205.3 ps | p6 tree, 717334a |
| Cluster placed, SS setup and FF hold (ideal cluster clock, tile views from the tree) | met | +51.9 ps and -9.6 ps | place2, 717334a |
| core_clk sign-off at SS and FF, 5% OCV | met | not run (no routed database) | |
| Tile cells at CONTEXTS 24 | about 26,000 (plan) | 21,361 | synthesis, 3a52d62 |
| Cluster own cells | about 14,000 (plan) | 10,477 | synthesis, 3a52d62 |
| All levels | about 222,000 (plan) | 181,365 (open figure, see below) | synthesis, 3a52d62 |
| Tile utilization at floorplan | 58% | 59.1% | p6, 3a52d62 |
| Cluster aspect ratio | about 1.3:1 | 1.21:1 (275.6 x 227.9 um) | place2, 717334a |
| Channels between tiles | at most 12 um | 4.32 um (x), 10.8 um (y) | place2, 717334a |
| Pins | south edge only, router's order | south edge, router's order | `scripts/check_tile.tcl`, `scripts/check_cluster_floorplan.tcl` |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | signoff mutants, feb7e73 |
| Coverage | 90% of lines and branches | 100% lines, 99.0% branches | signoff coverage, feb7e73 |
| SLVT share | at most 25% | 0% at both levels (LVT only so far) | `scripts/slvt_share.tcl` on p6 and place2 |
| Static IR drop at 1.25 times peak power | 21 mV per rail | not run | |

No legal CONTEXTS brings the tile to the planned 26,000 cells: 24, the upper
limit, gives 21,361 (Tile sizing by synthesis, in runs/). The all-levels count
is therefore about 181,000 against the 222,000 of the plan. The cause is that
the plan's per-tile estimate exceeds what the function needs, and no logic is
added to reach a size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | Cluster testbench and its reference model; `model/protocol/` holds the Murphi models of the link protocol |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS synthesis settings and own Tcl stages from floorplan to placement |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/`, `tests/` | Own checks of the placed design and their bad inputs |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, all installed on the build
machine, and the ASAP7 platform of OpenROAD-flow-scripts. `make model` also
needs rumur (Debian package `rumur`).

## Commands

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/dfc_cluster.toml --only lock,design,bench,coverage,mutants`,
the tile flow through detailed placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal placement or an
unconnected supply pin), the floorplan and scan checks with each of their bad
inputs, `signoff run --early` on the placed tile and on the synthesized
cluster, and the project's own checks with their bad inputs
(`tests/run_project_checks.sh`): a four-state Icarus simulation of the
cluster in which no control output is unknown after the 8-cycle reset, a scan
shift through every chain of the placed tile, and the SLVT share.

Other targets: `make tile-place tile-views tile-image`, `make cluster-place`,
`make tile-sizing`, `make model` (protocol model checking, outside CI).

## Open items

- Clock trees, routing, GDS, abstract and Liberty views from routed blocks,
  and the full `signoff run` of both levels have not been run.
- The tile misses setup by 7.9 ps (`scan_out[3]`) and hold by 9.5 ps after
  its tree, and its insertion delay is 5 ps over the 200 ps budget
  (Tile clock tree, in runs/).
- The cluster comes out at 1.21:1 rather than about 1.3:1, because the tile
  pitch rounds to the 8.64 um strap pitch with 4.32 um channels (Cluster
  placement on the clock tree views, in runs/).
- The peak workload keeps all 24 contexts of every tile active and fed, but
  each context is ready in one cycle of 24 rather than in every cycle; the
  round-robin select then issues every cycle. A workload with every context
  ready at once cannot be set up through the configuration path.
- A data token whose tag names no context cannot occur at CONTEXTS 24,
  because tags 24 to 31 are configuration codes, so that case is not tested.
- One mutant survives (the clock mux's scan_clk input inverted), because every
  bench run holds test_mode at 0.
- The shift mode is not timed inside the flow: with scan_en at 1 every clock
  gate's SE is high, and OpenSTA passes no rising edge through the gate.
