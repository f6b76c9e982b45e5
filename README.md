# Badlands-DFC

Badlands-DFC is one cluster of a graph-analytics spatial accelerator: eight
dataflow processing tiles (`dfc_tile`, 24 thread contexts each, hardened once
and placed eight times) and a 10-port token crossbar with the configuration
decoder, the link ports and the clock and reset logic (`dfc_cluster`). It is
built in ASAP7 for a 900 MHz core clock. Work travels as 48-bit tokens over
two input and two output links to the mesh router that abuts the south edge.

Release 1.1 is commit f26d5b1, built as run rel11: `make signoff` from a
fresh clone of f26d5b1 with an empty `build/`, which took 5 h 53 min on
the 15-core build machine. The tile signs off (SIGNOFF PASS). The cluster
met every limit in that run: no pin over the slew limit, setup +6.1 ps,
hold +5.3 ps, and skew over all registers of 48.6 ps at SS and 42.0 ps at
FF against 55.6 ps. Its verdict in the run was SIGNOFF FAIL on two items
that the run itself made stale: the pending slew row, under which nothing
failed any more, and the cell area recorded at release 1.0 (1916.8 um2,
1970.1 um2 now with the far-row buffers). Both pending rows were then
removed and the cluster's sign-off was run again with `--record` on
rel11's `build/` (see Release 1.1). Of the project's checks, every one
passed but the IR checks' bad-input script, whose one-bump case stopped the
IR map on its palette before its FAIL line; the map is fixed after the
release. The RTL is frozen at commit 3a52d62, with one reasoned change
after it (the crossbar input's buffer, so that no clock-gate enable
depends on an arbiter's grant). The closure rounds are in
`runs/closure.rst`.

![Routed cluster](runs/dfc_cluster_route.png)

Routed `dfc_cluster` (run r1). The eight tiles are the blue blocks and the
band's standard cells are drawn in green along the south edge, without
fillers and taps. The cluster's signal wiring on M2 to M7 is drawn faintly
in the band, the row channel and the three vertical channels, and the M8 and
M9 grid is shown by the centre lines of its VDD straps. The routed tile in
`runs/dfc_tile_route.png` is drawn in the same way with its M5 and M6 signal
wiring, and the placed pictures are beside it.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, peak workload | 8,000 operations per 1,000 cycles, every context ready | 8,000, 23.25 ready contexts per tile | bench peak_workload, signoff on e3edcfe |
| Throughput, four acc = acc op k contexts per tile | 8,000 | 8,000 | bench accumulate, feb7e73 |
| Tile setup at SS, signoff | met | +4.3 ps | rel11, f26d5b1 (r1 the same) |
| Tile hold, signoff, worst corner | met | +6.4 ps at FF | rel11, f26d5b1 (r1 the same) |
| Cluster setup at SS, signoff (tile by its Liberty) | met | +6.1 ps | rel11, f26d5b1 |
| Cluster hold, signoff | met | +5.3 ps, met at every corner and mode | rel11, f26d5b1 |
| Slew at SS, signoff | at most 320 ps | met at both levels (release 1.0: cluster 3 pins over, worst 339.8 ps) | rel11, f26d5b1 |
| Flat timing, both levels' netlists and SPEF | met | setup +4.4 ps at SS; hold +17.9 ps at SS, +11.6 ps at TT, +5.3 ps at FF; shift mode met | `scripts/flat_timing.tcl`, rel11 |
| Tile clock insertion delay at SS | 200 ps (budget) | 198.6 ps (slow view), 195.1 ps in the flat check | r1 |
| Skew over all registers of the cluster | 5% of the period (55.6 ps) | 48.6 ps at SS, 42.0 ps at FF; tiles 7.3 ps after the band at SS, 14.6 ps at FF; tile rows within 1.4 ps (release 1.0: 60.2 ps at SS) | `scripts/clock_skew.tcl`, rel11 |
| Router markers | none | none at both levels, after the route and after each ECO | rel11 |
| DRC and LVS, tile | clean | pass | signoff, rel11 |
| Static IR drop at peak power, tile | 0.6% (4.2 mV) | 2.28 mV VDD, 2.94 mV VSS over the peak window; signoff 1.50 and 1.77 mV at its whole-run 5.665 mW | `make check-ir` on r1 (2679538) with the bench of e3edcfe; signoff on r1's databases with that bench (1441083) |
| Static IR drop at peak power, cluster, fed at the 20 bumps | 1.8% (12.6 mV) | 5.46 mV VDD, 5.77 mV VSS over the peak window; signoff 4.26 and 4.12 mV at its whole-run 52.60 mW | `make check-ir` on r1 (2679538) with the bench of e3edcfe; signoff on r1's databases with that bench (1441083) |
| Static IR drop, both levels at 1.25 times peak power | 21 mV a rail | 9.47 mV VDD, 10.32 mV VSS (9.82 and 11.06 mV with idle nets at their estimated rates) | `make check-ir` in rel11 (f26d5b1) |
| Peak power at TT | | 72.39 mW over the peak window, 7.80 to 7.88 mW a tile; signoff 5.665 mW a tile and 52.60 mW the cluster averaged over the whole run | `scripts/ir_rails.tcl` on r1 (2679538); signoff on r1's databases with the bench of e3edcfe (1441083) |
| Toggle rates against the probabilistic estimate | at least 90% a unit | frame store read path 100%, crossbar data paths 92% | `make check-activity`, e3edcfe |
| DRC and LVS, cluster | clean | pass | signoff, rel11 |
| Tile cells at CONTEXTS 24 | about 26,000 (plan) | 21,361 | synthesis, 3a52d62 |
| Cluster own cells | about 14,000 (plan) | 10,477 | synthesis, 3a52d62 |
| All levels | about 222,000 (plan) | 181,365 from synthesis, 161,592 counted by signoff (open figure, see below) | synthesis, 3a52d62; signoff, crt4 |
| Tile outline and utilization | 58% at floorplan | 66.96 x 90.72 um, 58.0% at floorplan, 69.0% routed | r1 |
| Cluster aspect ratio | about 1.3:1 | 1.297:1 (284.3 x 219.2 um, 62,320 um2) | r1 |
| Channels between tiles | at most 12 um | 4.32 um (x), 6.48 um (y) | `scripts/check_routed.tcl` on r1 |
| Routing layers | tile M1 to M6, cluster M1 to M7, M8 and M9 supply only | as specified | `scripts/check_routed.tcl` on r1 |
| Pins | south edge only, router's order | south edge, router's order | `scripts/check_tile.tcl`, `scripts/check_cluster_floorplan.tcl` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 (one more proved equivalent), 20 of 20 | signoff mutants, rel11 |
| Coverage | 90% of lines and branches | 205 of 205 lines, 100 of 100 branches | signoff coverage, rel11 |
| SLVT share | at most 25% | 0% at both levels (LVT only) | `scripts/slvt_share.tcl` on r1 |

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
| `flow/` | ORFS synthesis settings and own Tcl stages from floorplan to GDS and views |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | Own checks (floorplan, scan, reset, SLVT, routed layout, flat timing, skew) and their bad inputs |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Run table, run records, `signoff.csv` and layout pictures |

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
shift through every chain of the placed tile, and the SLVT share. It ends
with the toggle rates of the peak workload in RTL against their estimate and
their bad inputs (`make activity-ci`, 3 minutes).

Other targets:

| Target | What it builds |
|---|---|
| `make tile-final`, `make tile-views` | tile GDS, and its LEF and Liberty at SS, TT and FF, one corner a session |
| `make cluster-final` | cluster tree (two sessions), route, GDS with the tile's GDS merged |
| `make signoff` | every level to GDS, `signoff run` on both levels, the project's checks on the final layout, the hand-off views, and a summary of the verdicts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make tile-eco`, `make cluster-eco` | the ECO stage on the routed database: extraction, then setup, hold and slew repair with only the changed nets routed again (part of the flow, before the GDS); in the cluster a planning step first sizes the tile branch's row buffers and the slow drivers on the extracted wires |
| `make cluster-far-row` | placement estimate against extraction for the far-row nets and their row-channel buffers, in `build/dfc_cluster/far_row_nets.txt` |
| `make route-images` | the routed pictures in `runs/`, from each level's GDS |
| `make ir-results`, `make ir-image` | gate-level activity of the peak workload on both final netlists, each level's power and static drop with the tiles inside the cluster fed at the bumps, the report in `build/ir/`, and the drop map in `runs/` (about 28 minutes, see runs/ir.rst) |
| `make model` | protocol model checking, outside CI |
| `make adopt-build` | signatures for a restored `build/`, without running a stage |

`make signoff` builds the tile to its routed views while the cluster is
synthesized and placed on the tile's early views, then signs the tile off
beside the cluster's tree and route, and the cluster beside the project's
checks. On the current 15-core build machine the tile's detailed route
took 85 minutes on ten threads in r1 and about 105 in base1, and the
cluster's 39 minutes on eight in r1 and about 60 in cr1, the longer times
with other runs sharing the machine.

A flow stage is decided by the content of its inputs rather than their dates.
Each stage has a signature in `build/dfc_tile/.sig/` or
`build/dfc_cluster/.sig/` holding the SHA-256 sums of the sources it reads
(its script, the common Tcl it sources, the functional SDC, and for
synthesis the RTL and `config.mk`) and the make settings that reach its
recipe: `FLOW_HOME`, the thread count (10 for the tile's route, 8 for the
cluster's and 4 for every other session), the DONT_USE list, the tile's variant
and context count, and which tile views the cluster stage reads. The
signatures are rewritten by every make invocation, `make -n` included, and a
file is replaced only when its content changes. A stage runs when its
signature or an upstream product in `build/` is newer than its own product,
so a changed script reruns its stage and every later one, and nothing reruns
after a fresh checkout whose sources match the build. The shift-mode SDCs are
read by sign-off only and are no input of a flow stage.

A missing signature counts as a change. A `build/` restored from a run made
before the signatures existed is taken over with

    make adopt-build

which writes the signatures for the sources checked out, dated 1970, without
running any stage. It must only be used when the build was made from those
sources, because a stale product is not rebuilt afterwards. The copy must
keep the file dates and be a real one (`cp -a`, `tar`), not hard links
(`cp -al`), because several stages rewrite files in place (scan chains, view
SDCs, insertion delays, the copies and logs of synthesis and GDS), which
would change the original as well. Note that a stage stays
marked for a rerun after an edit that was tried with `make -n` and undone, or
after a setting given once on the command line, since `make -n` rewrote its
signature.

## Sign-off

`signoff run` in release 1.1's run rel11 (see Release 1.1): the tile
passes every check, DRC, LVS, IR, gate simulation, setup, hold, slew and
port skew included. The cluster met every limit, and failed only
`electrical`, because its pending slew row no longer matched a failure,
and `record`, on the cell area recorded at release 1.0. Both pending rows
are removed: `signoff/pending` is empty. The sign-off record is in
`runs/signoff.rst`, and the closure rounds in `runs/closure.rst`.

The project's own checks on the final layout stand beside it, each with its
bad inputs (`tests/run_project_checks.sh`, `tests/run_flat_checks.sh`,
`tests/run_routed_checks.sh`, `tests/run_handoff_checks.sh`,
`tests/run_ir_checks.sh`). In rel11 every one passed, the skew at SS and
the flat checks' good skew case included, except `tests/run_ir_checks.sh`:
its one-bump bad input reached 127.2 mV and `scripts/ir_map.py` stopped on
its 8-bit palette before printing the FAIL line that the case expects.
The map now widens its colour band past 127 mV, and on that case's
results it prints the expected FAIL line; the whole script was not run
again.

## Release 1.0

Release 1.0 is commit e21a503 with the records that follow it, built as run
r1 (`make signoff` from a clean checkout of 2679538, whose flow stages
e21a503 leaves unchanged). For the release, `make signoff` was run again
from a clean checkout of e21a503 with r1's `build/` copied in, and rebuilt
no stage. Its verdicts match the table above: `dfc_tile` SIGNOFF PASS (27
checks passed, `record` included) and `dfc_cluster` SIGNOFF OPEN (28 passed,
the slew of 3 pins open). Of its project checks, flat timing passed at every
corner and mode and the skew check failed at SS with 60.2 ps, as in r1. The
rest of that run's checks, the IR checks and `make handoff` had not finished
when this release was marked. In r1 every project check passed except the
skew at SS and the flat checks' good skew case, and `make handoff` wrote
every view of both levels.

## Release 1.1

Release 1.1 is commit f26d5b1 with the records that follow it, built as run
rel11: `make signoff` from a fresh clone of f26d5b1 with an empty `build/`
(not copied), run to the end on the 15-core, 47 GiB build machine from
07:49:47 to 13:42:33 UTC on 2026-12-24, 5 h 53 min, with other runs (cr4,
cr5) sharing the machine for part of it. It built both levels, signed both
off, ran every project check and the IR checks, and `make handoff` wrote
every view of both levels. Its verdicts: `dfc_tile` SIGNOFF PASS (27
passed) and `dfc_cluster` SIGNOFF FAIL (27 passed; `electrical` and
`record` failed, see Sign-off), and `check-ir-cases` failed (see Sign-off);
every other project check passed. The figures in the table above are
rel11's where the table names it. The make exited 2.

After the run, the two pending rows were removed and
`signoff run signoff/dfc_cluster.toml --record` was run on rel11's
`build/` to write the cluster's figures (cell area 1970.1 um2, with the
far-row buffers) to `runs/signoff.csv`. It gave SIGNOFF PASS for
`dfc_cluster` (28 passed; `record` not applicable in a run that writes it),
with `electrical` passing and nothing pending. The release is therefore not a single clean SIGNOFF
PASS of both levels from one `make signoff`: that needs the next run of
`make signoff` on a commit that carries the empty pending list, the new
record and the IR map's fix.

## Open items

- Release 1.1's `make signoff` did not end in SIGNOFF PASS for the
  cluster, though it met every limit: the pending slew row and the
  recorded cell area were stale (see Release 1.1), and they are updated
  after the run. The IR checks' bad-input script missed its one-bump case
  on the IR map's palette, fixed after the run and not yet run again in
  full.
- Skew over all registers is 48.6 ps at SS in rel11 against 55.6 ps. Each
  tile spreads its own registers over 45.2 ps, so the margin is the tiles'
  pin spread and where the band falls: the skew meets the limit only while
  the tiles' mean lies between 14.4 ps before and 7.6 ps after the band's
  at SS; rel11 has it 7.3 ps after. The branch trim balances the pins and
  does not see the band. A trim with the band in its cost (cr5) gave the
  same 48.2 ps on base1's route and is not in the flow.
- Slew: two high-fanout crossbar nets (42 and 46 loads) read up to 325 ps
  at their far loads in cr1, and 304 ps in cr2, with drivers under 110 ps;
  their routed resistance gives 2.8 times the estimated slew. rel11 met the
  limit, but nothing in the flow guards them: splitting them in the ECO
  (cr3) left the router with 453 markers, and a fanout limit at placement
  (cr4) met it by a scan of the load pins but cost 33.7 ps of setup after
  the tree, recovered at global route; cr4 was not signed off.
- The tiles' input pins carry no slew limit in the tile's Liberty views, so
  sign-off does not judge them. A scan of every load pin on the final
  extraction (a session script, not committed) read tile inputs up to
  734 ps on cr2's route, without far-row buffers, and up to 395 ps on
  cr1's, with them.
- Sign-off averages power over the whole bench run (52.60 mW for the
  cluster), which includes the loading of the links before the peak window
  (72.39 mW), so its IR figures are below the project's. The project's IR
  check (runs/ir.rst) covers the peak window at 1.25 times.
- The project's check of bad inputs for the flat checks
  (`tests/run_flat_checks.sh`) runs the skew check on the real layout as its
  good case, so it reports that case as a miss whenever the skew misses (it
  passed in rel11).
- In the peak workload the crossbar's token slot field never toggles and its
  tag field reaches 80% of the estimate, so the crossbar units stay at 92%
  (see Switching activity in the specification).
- A data token whose tag names no context cannot occur at CONTEXTS 24,
  because tags 24 to 31 are configuration codes, so that case is not tested.
- Routed results move between runs of the same steps (crt2 against crt3),
  and between build machines.
