# Badlands-DFC

Badlands-DFC is one cluster of a graph-analytics spatial accelerator: eight
dataflow processing tiles (`dfc_tile`, 24 thread contexts each, hardened once
and placed eight times) and a 10-port token crossbar with the configuration
decoder, the link ports and the clock and reset logic (`dfc_cluster`). It is
built in ASAP7 for a 900 MHz core clock. Work travels as 48-bit tokens over
two input and two output links to the mesh router that abuts the south edge.

The design is **not signed off**. Both levels are placed, the tile meets its
placed timing target, and routing, the clock trees at the cluster level, GDS
and the full sign-off runs are open (see Open items).

![Placed tile](runs/dfc_tile_place.png)

Placed `dfc_tile` (run p6): port registers (black) under the south pins,
frame store (blue) in the middle, context table and select along the west
edge, template store, output queue and ALU in the south.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, peak workload | 8,000 operations per 1,000 cycles | 8,000 | bench peak_workload, feb7e73 |
| Throughput, four acc = acc op k contexts per tile | 8,000 | 8,000 | bench accumulate, feb7e73 |
| Tile placed WNS at SS (ideal clocks, scan flops and clock gates in the netlist) | no worse than -56 ps | +0.3 ps | p6, 3a52d62 |
| core_clk sign-off at SS and FF, 5% OCV | met | not run (no routed database) | |
| Tile cells at CONTEXTS 24 | about 26,000 (plan) | 21,361 | synthesis, 3a52d62 |
| Cluster own cells | about 14,000 (plan) | 10,477 | synthesis, 3a52d62 |
| All levels | about 222,000 (plan) | 181,365 (open figure, see below) | synthesis, 3a52d62 |
| Tile utilization at floorplan | 58% | 59.1% | p6, 3a52d62 |
| Cluster aspect ratio | about 1.3:1 | 1.35:1 (303.7 x 225.2 um) | real1 |
| Channels between tiles | at most 12 um | 10.8 um | real1 |
| Pins | south edge only, router's order | south edge, router's order | `scripts/check_tile.tcl`, `scripts/check_cluster_floorplan.tcl` |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | signoff mutants, feb7e73 |
| Coverage | 90% of lines and branches | 100% lines, 99.0% branches | signoff coverage, feb7e73 |
| SLVT share | at most 25% | 0% (LVT only so far) | synthesis |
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
inputs, and `signoff run --early` on the placed tile and on the synthesized
cluster.

Other targets: `make tile-place tile-views tile-image`, `make cluster-place`,
`make tile-sizing`, `make model` (protocol model checking, outside CI).

## Open items

- Clock trees, routing, GDS, abstract and Liberty views from routed blocks,
  and the full `signoff run` of both levels have not been run.
- The cluster's placed timing in run real1 used tile views written before the
  tile's clock tree, whose clock pin carries 572 to 1,089 ps of clock tree
  path, so its setup (-225.8 ps) and hold (-534.2 ps) misses on paths into
  and out of the tiles are not yet meaningful.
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
