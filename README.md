# Badlands-DFC

Badlands-DFC is one cluster of a graph-analytics spatial accelerator: eight
dataflow processing tiles (`dfc_tile`, 24 thread contexts each, hardened once
and placed eight times) and a 10-port token crossbar with the configuration
decoder, the link ports and the clock and reset logic (`dfc_cluster`). It is
built in ASAP7 for a 900 MHz core clock. Work travels as 48-bit tokens over
two input and two output links to the mesh router that abuts the south edge.

Release 1.2 is commit ee3623b, built as run rel13 from an empty `build/` on
the 15-core build machine (see Release 1.2 below). Both levels sign off:
`dfc_tile` SIGNOFF PASS and `dfc_cluster` SIGNOFF PASS on ee3623b, with the
figures recorded from rel13's own databases. Setup is +10.5 ps in the tile
and +11.6 ps in the cluster at SS, hold +6.5 ps and +3.5 ps at FF, and skew
over all registers 40.9 ps at SS and 38.1 ps at FF against 55.6 ps. The
tile's pins meet their budgets of 250 ps and 45 fF in the cluster, and the
tile's clock insertion is 193.3 ps against 200 ps.

Release 1.2 mends three faults of release 1.1. The tile's select starved a
sending context whenever non-sending contexts were ready, and now keeps a
round-robin pointer for each class. Sign-off judged power and IR drop over
the whole bench run, and now over the peak window, where the tile meets its
4.2 mV share with M5 straps at half their former pitch. The hand-off SDCs
could only be read with the sign-off installation's SDC procedures, and are now
resolved from the final layout. The closure rounds before are in
`runs/closure.rst`, `runs/boundary.rst` and `runs/release12.rst`.

![Routed cluster](runs/dfc_cluster_route.png)

Routed `dfc_cluster` (run rel13). The eight tiles are the blue blocks and the
band's standard cells are drawn in green along the south edge, without
fillers and taps; the far-row buffers (one BUFx4f on each net from the band
to a far-row tile pin) stand in three groups in the row channel, at the tops
of the vertical channels. The cluster's signal wiring on M2 to M7 is drawn faintly
in the band, the row channel and the three vertical channels, and the M8 and
M9 grid is shown by the centre lines of its VDD straps. The routed tile of rel13 in
`runs/dfc_tile_route.png` is drawn in the same way with its M5 and M6 signal
wiring, and the placed pictures are beside it.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, peak workload | 8,000 operations per 1,000 cycles, every context ready | 8,000, 23.25 ready contexts per tile | bench peak_workload, sign-off in rel13 |
| Throughput, four acc = acc op k contexts per tile | 8,000 | 8,000 | bench accumulate, feb7e73 |
| Tile setup at SS, signoff | met | +10.5 ps, on the S path (release 1.1: +4.3 ps) | rel13 |
| Tile hold, signoff, worst corner | met | +6.5 ps at FF | rel13 |
| Cluster setup at SS, signoff (tile by its Liberty) | met | +11.6 ps (release 1.1: +5.4 ps) | rel13 |
| Cluster hold, signoff | met | +3.5 ps at FF in shift mode, +4.9 ps in func, met at every corner and mode | rel13 |
| Slew at SS, signoff | at most 320 ps | met at both levels, cluster worst 302.6 ps, after the ECO split 16 nets from far-row tile outputs (before: 2 pins over, worst 397.1 ps) | rel13 |
| Flat timing, both levels' netlists and SPEF | met | setup +10.6 ps at SS; hold +19.7 ps at SS, +12.6 ps at TT, +5.9 ps at FF; shift mode met | `scripts/flat_timing.tcl`, rel13 |
| Tile clock insertion delay at SS | 200 ps (budget) | 193.3 ps (slow view), 187.5 to 187.9 ps in the flat check | rel13 |
| Slew at the tile inputs in the cluster, SS | 250 ps (budget) | 197.0 ps worst (configuration), none over; token in 162.0, reset 166.5, scan 162.2, credit 85.5 ps (release 1.1: 350.3 ps, 50 pins over) | `make tile-boundary` on rel13 |
| Load on the tile outputs in the cluster | 45 fF (budget) | 36.7 fF (token out), 33.4 fF (scan) | `make tile-boundary` on rel13 |
| Skew over all registers of the cluster | 5% of the period (55.6 ps) | 40.9 ps at SS, 38.1 ps at FF; tiles 15.5 ps after the band at SS, 19.4 ps at FF (release 1.1: 51.1 and 44.8 ps) | `scripts/clock_skew.tcl`, rel13 |
| Router markers | none | none at both levels, after the route and after each ECO | rel13 |
| DRC and LVS, tile | clean | pass | signoff, rel13 |
| Static IR drop at peak power, tile | 0.6% (4.2 mV) | 2.24 mV VDD, 1.46 mV VSS at 7.938 mW over the peak window (run w9, M5 straps at 5.4 um: 3.83 mV at whole-run power) | signoff, rel13 |
| Static IR drop at peak power, cluster, fed at the 20 bumps | 1.8% (12.6 mV) | 4.94 mV VDD, 4.90 mV VSS at 73.41 mW over the peak window | signoff, rel13 |
| Static IR drop, both levels at 1.25 times peak power | 21 mV a rail | 9.03 mV VDD, 7.90 mV VSS, each level's worst added (9.41 and 8.79 mV with idle nets at their estimated rates, the figures judged; release 1.1: 9.52 and 10.30 mV, 9.87 and 11.02 mV) | `make check-ir` in rel13 |
| Peak power at TT | | 73.41 mW for the cluster with its tiles and 7.938 mW a tile, over the bench's peak window (622 to 1,733 ns) | signoff, rel13 |
| Toggle rates against the probabilistic estimate | at least 90% a unit | frame store read path 100%, crossbar data paths 92% | `make check-activity`, e3edcfe |
| DRC and LVS, cluster | clean | pass | signoff, rel13 |
| Tile cells at CONTEXTS 24 | about 26,000 (plan) | 20,739 (21,361 with the select of release 1.1) | synthesis, rel13 |
| Cluster own cells | about 14,000 (plan) | 10,477 | synthesis, 3a52d62 |
| All levels | about 222,000 (plan) | 176,389 from synthesis | synthesis, rel13 and 3a52d62 |
| Tile outline and utilization | 58% at floorplan | 66.96 x 90.72 um, 58.0% at floorplan, 69.0% routed | r1 |
| Cluster aspect ratio | about 1.3:1 | 1.297:1 (284.3 x 219.2 um, 62,320 um2) | r1 |
| Channels between tiles | at most 12 um | 4.32 um (x), 6.48 um (y) | `scripts/check_routed.tcl` on r1 |
| Routing layers | tile M1 to M6, cluster M1 to M7, M8 and M9 supply only | as specified | `scripts/check_routed.tcl` on r1 |
| Pins | south edge only, router's order | south edge, router's order | `scripts/check_tile.tcl`, `scripts/check_cluster_floorplan.tcl` |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 (one more proved equivalent), 20 of 20 at both levels; rel13's layout sign-off had left 3 survivors in the new select, since caught by the bench | signoff mutants, release verdict on ee3623b |
| Coverage | 90% of lines and branches | 213 of 213 lines, 105 of 105 branches | signoff coverage, rel13 |
| SLVT share | at most 25% | 0% at both levels (LVT only) | `scripts/slvt_share.tcl` on r1 |

No legal CONTEXTS brings the tile to the planned 26,000 cells: 24, the upper
limit, gives 20,739 (21,361 before the select's two classes; Tile sizing by
synthesis, in runs/). The all-levels count is therefore about 176,000 against
the 222,000 of the plan. The cause is that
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, the SDCs resolved from the final layout (`make handoff-sdc`) so that any timer reads them |
| `make tile-eco`, `make cluster-eco` | the ECO stage on the routed database: extraction, then setup, hold and slew repair with only the changed nets routed again (part of the flow, before the GDS); in the cluster a planning step first sizes the tile branch's row buffers and the slow drivers on the extracted wires |
| `make tile-boundary` | slew at every tile input and load on every tile output of the routed cluster at SS and FF in both modes, against the budgets, in `build/boundary/` |
| `make compare-builds BUILD_A=... BUILD_B=...` | the cluster's stage databases of two builds compared by content, and the first stage that differs |
| `make cluster-far-row` | placement estimate against extraction for the far-row nets and their row-channel buffers, in `build/dfc_cluster/far_row_nets.txt` |
| `make route-images` | the routed pictures in `runs/`, from each level's GDS |
| `python3 scripts/select_sets.py [--check]` | the testbench's table of sender sets for the select order test, chosen so that every prefix-network fault that can change a grant is caught; `--check` verifies the committed table (about 6 minutes to generate, 1 second to check) |
| `make ir-results`, `make ir-image` | gate-level activity of the peak workload on both final netlists, each level's power and static drop with the tiles inside the cluster fed at the bumps, the report in `build/ir/`, and the drop map in `runs/` (about 28 minutes, see runs/ir.rst) |
| `make model` | protocol model checking, outside CI |
| `make adopt-build` | signatures for a restored `build/`, without running a stage |

`make signoff` builds the tile to its routed views while the cluster is
synthesized and placed on the tile's early views, then signs the tile off
beside the cluster's tree and route, and the cluster beside the project's
checks. On the current 15-core build machine the tile's detailed route
took 85 minutes on ten threads in r1 and about 105 in base1, and the
cluster's 39 minutes on eight in r1 and about 60 in cr1, the longer times
with other runs sharing the machine. Without the clock tree's double-spacing rule the
tile's detailed route took 11 minutes in w9 and 5 minutes in rel13.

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

`signoff run` on release 1.2's run rel13 (see Release 1.2): both levels give
SIGNOFF PASS on the release commit. Every check passed, DRC, LVS, IR at the
power of the peak window, gate simulation, setup, hold, slew, port skew and
the recorded figures (`record`) included, with nothing in
`signoff/pending`. The sign-off record is in `runs/signoff.rst` and
`runs/release12.rst`, and the closure rounds in `runs/closure.rst`.

The project's own checks on the final layout stand beside it, each with its
bad inputs (`tests/run_project_checks.sh`, `tests/run_flat_checks.sh`,
`tests/run_routed_checks.sh`, `tests/run_handoff_checks.sh`,
`tests/run_ir_checks.sh`). In rel13's third pass every one passed, flat
timing at every corner in both modes, the skew at SS and FF, the resolved
hand-off SDCs and the IR checks included, and each bad input failed as its
case expects.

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

Release 1.1 is commit 3d06c67 with the records that follow it, built as run
rel12: `make signoff` from a fresh clone of 3d06c67 with an empty `build/`
(not copied), run to the end on the 15-core, 47 GiB build machine from
15:22:01 to 21:47:07 UTC on 2026-12-24, 6 h 25 min, with no other run on the
machine. It built both levels, signed both off, ran every project check and
the IR checks, and `make handoff` wrote every view of both levels. Its
verdicts: `dfc_tile` SIGNOFF PASS (27 passed) and `dfc_cluster` SIGNOFF
PASS (29 passed), and every project check passed. The make nevertheless
exited 2: its last step, `scripts/signoff_summary.sh`, printed both PASS
verdicts and "project checks: all passed", but compared the whole verdict
line, which carries the level's name after "SIGNOFF PASS", with the bare
words, and so returned 1. No run before rel12 had both levels pass, so
the miss had not shown. The script now matches the verdict's first words;
on rel12's logs it returns 0, on rel11's 1, and on rel12's logs with the
tile's verdict altered 1. The
figures in the table above are rel12's where the table names it. rel12
built the same tile as rel11, and the cluster's placement and tree were
the same; from global route on the cluster is a layout of its own (see
Open items), with figures close to rel11's.

The first run for this release, rel11 (`make signoff` from a fresh clone of
f26d5b1, 07:49:47 to 13:42:33 UTC on 2026-12-24, 5 h 53 min, with runs cr4
and cr5 sharing the machine for part of it), built the same tile and a
cluster that differs from rel12's from global route on. Its
tile gave SIGNOFF PASS; its cluster met every limit but gave SIGNOFF FAIL on
two items that the run itself made stale: `electrical`, because nothing
failed any more under the pending slew row, and `record`, on the cell area
recorded at release 1.0 (1916.8 um2, 1970.1 um2 with the far-row buffers).
Its `check-ir-cases` missed the one-bump case, where `scripts/ir_map.py`
stopped on its 8-bit palette at 127.2 mV before its FAIL line. Commit
3d06c67 carries the empty pending list, the cluster's figures recorded on
rel11's `build/` with `--record`, and the map's fix (c3cf04c).

## Release 1.2

Release 1.2 is commit ee3623b with the records that follow it, built as run rel13 on
the 15-core, 47 GiB build machine with no other layout run on it. rel13
started as `make signoff` from a fresh clone of f05dc8e with an empty
`build/` at 10:49 UTC on 2026-12-25. The tile was built and signed off from
that clone; its detailed route took 5 minutes. The cluster's first sign-off
failed `electrical` on two far-row tile outputs, so the cluster's ECO was
changed twice and the same `build/` was made again with `make signoff` at
3250514 and at 614e060, each time from the cluster's ECO stage on, since no
earlier stage's inputs had changed (runs/release12.rst). The third pass
ran from 13:46:15 to 15:54:15 UTC and built the final cluster, ran every
project check and wrote every hand-off view, the resolved SDCs included. Its
cluster sign-off failed only `record`, on power over the peak window
(73.41 mW against release 1.1's 52.76 mW over the whole run), so that
`make signoff` exited 2, and the figure was renewed on rel13's databases. The release's verdicts come from `signoff run` of both levels on
a fresh clone of ee3623b, the release commit, reading rel13's `build/`
(14:49 to 15:09 UTC): `dfc_tile` SIGNOFF PASS (27 passed) and `dfc_cluster`
SIGNOFF PASS (29 passed), `record` included. The commits after ee3623b
change records, the README and the project checks only.

A single `make signoff` of the release commit from an empty `build/` has
not run. The flow of the release commit is the flow that made rel13's
final stages, and its earlier stages are unchanged since f05dc8e.

## Tile boundary

The tile's pins now have budgets at SS: 250 ps of input transition and
45 fF of output load (Tile boundary in the specification, and
`constraints/dfc_tile_boundary.tcl`). The tile SDCs load the outputs at the
budget. The flow's tile sessions and the view sessions replace the data
inputs' driving cell by the transition budget, and the views carry both
budgets as `max_transition` and `max_capacitance` on every pin. `make
tile-boundary` measures the routed cluster's tile pins against them. The
round is recorded in `runs/boundary.rst`.

Run w7 (`make signoff` from a fresh clone of b504cb8) built both levels on
the budgets. Its cluster repaired the configuration inputs from 350.3 ps to
195.7 ps at SS, and its sign-off judged the tile pins. Its sign-off failed `electrical` on
one pin, `u_tile4/tok_in_data[39]` at 268.5 ps, as well as `levels` and
`record` (power 54.43 mW against 52.76 mW), both from w7's tile, whose
own sign-off failed `record` on its power.
That pin is tied low by a tie cell that global placement had pulled 110 um
away into the band; the cluster's placement now puts each such tie cell at
its pin. w7's tile missed the 200 ps insertion budget (206.2 ps) and two of
its clock nets detoured round the tile. Runs w8 and w9 rebuilt the tile
from w7's placement. Without the tree's double-spacing rule the detours
went and the tile's detailed route fell from 1 h 44 min to 9 minutes, and
with the large clock gates cloned the insertion came to 191.3 ps. The tile
of w9 gives SIGNOFF PASS (27 passed, `record` included), setup +7.2 ps and
hold +4.7 ps.

Release 1.2 (run rel13) is the first cluster built with the tie placement
and the cloned gates. Its sign-off judged every tile pin against the
budgets and found none over them.

## Open items

- Slew: two high-fanout crossbar nets (42 and 46 loads) read up to 325 ps
  at their far loads in cr1, and 304 ps in cr2, with drivers under 110 ps;
  their routed resistance gives 2.8 times the estimated slew. rel12 met the
  limit, and so did rel13 (worst 302.6 ps), but nothing in the flow guards
  them. The ECO splits only the nets that a tile output drives; splitting
  every such net in the ECO (cr3) left the router with 453 markers, and a fanout limit at placement
  (cr4) met it by a scan of the load pins but cost 33.7 ps of setup after
  the tree, recovered at global route; cr4 was not signed off.
- The tile's worst IR node is still at the south-east output buffers
  (`output2477`, 2.24 mV of the 4.2 mV share in rel13), which drive the
  45 fF budget of each output.
- The tile's routed signal wire fell from 172,488 um (release 1.1's record,
  which run w9 also met) to 150,099 um in rel13, and its synthesized cells
  from 21,361 to 20,739. Both changes came with the select's two classes and
  the M5 grid at 2.7 um, and the share of each was not isolated.
- The bench checks the exact grant order of sending contexts (every fault
  of the sending class's prefix networks that can change a grant is
  caught), but the non-sending class's order only in the first round after
  reset. A non-sending grant makes no token, so its order shows only in the
  timing of frame writes, and no test times them beyond that round.
- The hand-off SDCs name one reference pin for all corners, chosen with all
  three loaded, while sign-off picks the nearest register at each corner.
  On a tile routed from 9b78f17 the port slack from the resolved SDC
  differed from sign-off's by 0.07 ps at SS and 0.23 ps at FF, and in
  rel13's cluster the hold at FF by 0.3 ps (+5.1 against +4.9 ps).
- Tool: sign-off's `sdc` check requires a driving cell on every tile input
  for both edges, and OpenSTA then ignores `set_input_transition`, so the
  committed tile SDCs keep the BUFx2 driver and sign-off times the tile with
  it, not at the 250 ps budget. The flow's sessions and the views apply the
  budget instead, and the flat timing check times the tile inside the
  cluster with the slews that the cluster really delivers. No sign-off check
  fails on this, so it has no pending row.
- The project's check of bad inputs for the flat checks
  (`tests/run_flat_checks.sh`) runs the skew check on the real layout as its
  good case, so it reports that case as a miss whenever the skew misses (it
  passed in rel11 and rel12, and the skew itself passed in rel13).
- In the peak workload the crossbar's token slot field never toggles and its
  tag field reaches 80% of the estimate, so the crossbar units stay at 92%
  (see Switching activity in the specification).
- A data token whose tag names no context cannot occur at CONTEXTS 24,
  because tags 24 to 31 are configuration codes, so that case is not tested.
- Routed results move between runs of the same steps (crt2 against crt3),
  and between build machines. Tool: compared by content (`make
  compare-builds`), rel11's and rel12's cluster products are the same up to
  the band tree, and the first that differs is the second tree session, in
  the orientation of two of 18,482 instances (`delaybuf_32_core_clk`,
  `delaybuf_33_core_clk`: N and S against FN and FS). `optimize_mirroring`
  breaks an exact tie between them in heap-address order; OpenROAD's pull
  request "dpl: make optimize_mirroring deterministic" fixes it, and the
  installed 26Q2 build does not have it. Global route then repeats byte
  for byte from either tree database. The evidence is in
  runs/boundary.rst (Repeatability). The flow pins its thread counts and
  reads no order from a hash or the clock. The tile came out the same in
  both runs.
