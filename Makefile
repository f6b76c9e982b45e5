SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/dfc_tile/tile.mk
include flow/dfc_cluster/cluster.mk
include model/protocol/model.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/routed.mk
include scripts/budget.mk
include scripts/boundary.mk
include scripts/ir.mk

SIGNOFF_OUT := build/signoff-runs

.PHONY: help test ci function tile-ci early early-tile early-cluster project-checks activity-ci

help:
	@echo "make test      the checks that CI runs (see README)"
	@echo "make model     protocol model checking (rumur), outside CI"
	@echo "make tile-place cluster-place   flow through placement"
	@echo "make adopt-build   signatures for a build/ restored from an earlier run"

test: ci

ci: function tile-ci early project-checks activity-ci
	@echo "ci: all checks passed"

# bench, coverage and mutants of the cluster, with the lock
function:
	signoff run signoff/dfc_cluster.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# tile flow through placement, then the floorplan and scan checks and their bad inputs
tile-ci: tile-place tile-check-cases

early: early-tile early-cluster

# toggle rates of the peak workload in RTL against their estimate, with the bad inputs
activity-ci: check-activity
	IR_RESULTS=$(IR_BUILD) sh tests/run_ir_checks.sh activity

# four-state reset, scan shift and SLVT share, each with its bad input
project-checks: $(TILE_BUILD)/3_place.odb
	sh tests/run_project_checks.sh

early-tile: $(TILE_BUILD)/3_place.odb
	signoff run signoff/dfc_tile.toml --early $< --out $(SIGNOFF_OUT)/early-tile

early-cluster: $(CLUSTER_BUILD)/1_synth.v $(TILE_BUILD)/cts/dfc_tile_typical.lib $(TILE_BUILD)/cts/dfc_tile_fast.lib
	signoff run signoff/dfc_cluster.toml -D tile_views=$(TILE_BUILD)/cts --early $< --out $(SIGNOFF_OUT)/early-cluster

# sign-off of both levels from a clean checkout, then the project's own checks
.PHONY: signoff signoff-tile signoff-cluster signoff-checks handoff

SIGNOFF_LOGS := build/signoff-logs

# The tile runs to its routed views while the cluster runs through its band
# tree on the tile's early views; then the tile's sign-off runs beside the
# cluster's routing, and the cluster's sign-off beside the project's checks.
# A failing tile sign-off must not stop the cluster's build (-k), and the two
# last makes run side by side only on a finished cluster, since both would
# otherwise build it at once (run so3 routed the cluster twice into one folder).
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	-$(MAKE) -j2 -Otarget $(TILE_BUILD)/6_final.gds $(TILE_FILES) $(TILE_BUILD)/dfc_tile_typical.lib \
		$(CLUSTER_BUILD)/4_1_band.odb 2>&1 | tee $(SIGNOFF_LOGS)/build.log
	-$(MAKE) -k -j2 -Otarget signoff-tile $(CLUSTER_BUILD)/6_final.gds 2>&1 | tee $(SIGNOFF_LOGS)/tile.log
	-if $(MAKE) -q $(CLUSTER_BUILD)/6_final.gds; then \
		$(MAKE) signoff-cluster > $(SIGNOFF_LOGS)/cluster.log 2>&1 & \
		$(MAKE) -k signoff-checks > $(SIGNOFF_LOGS)/checks.log 2>&1; wait; \
	else \
		$(MAKE) -k signoff-cluster signoff-checks > $(SIGNOFF_LOGS)/cluster.log 2>&1; \
	fi
	$(MAKE) handoff
	sh scripts/signoff_summary.sh $(SIGNOFF_LOGS)

signoff-tile: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/1_synth.v
	signoff run signoff/dfc_tile.toml

signoff-cluster: $(CLUSTER_BUILD)/6_final.gds $(CLUSTER_BUILD)/1_synth.v $(TILE_FILES) $(TILE_BUILD)/dfc_tile_typical.lib
	signoff run signoff/dfc_cluster.toml

# the project's checks on the final databases
# The scan shift and SLVT share on the final databases are prerequisites of
# their own, so that make -k runs them when another check fails (in run so1
# they were recipe lines and did not run).
.PHONY: check-scan-shift-final check-slvt-final
signoff-checks: check-flat-timing check-clock-skew check-scan-cluster check-routed-tile check-routed-cluster \
		check-fourstate check-flat-cases check-routed-cases check-scan-shift-final check-slvt-final handoff-checks \
		check-activity check-ir check-ir-cases tile-boundary tile-boundary-cases

check-scan-shift-final: $(TILE_BUILD)/6_final.odb
	$(MAKE) check-scan-shift SCAN_ODB=$(TILE_BUILD)/6_final.odb

check-slvt-final: $(TILE_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.odb
	$(MAKE) check-slvt SLVT_TILE_ODB=$(TILE_BUILD)/6_final.odb SLVT_CLUSTER_ODB=$(CLUSTER_BUILD)/6_final.odb

HANDOFF := build/handoff
HANDOFF_TILE := $(addprefix $(TILE_BUILD)/,6_final.gds dfc_tile.lef dfc_tile_slow.lib dfc_tile_typical.lib \
	dfc_tile_fast.lib 6_final.v 6_final.spef)
HANDOFF_CLUSTER := $(addprefix $(CLUSTER_BUILD)/,6_final.gds dfc_cluster.lef dfc_cluster_slow.lib \
	dfc_cluster_typical.lib dfc_cluster_fast.lib 6_final.v 6_final.spef)

# The SDCs are resolved on the final layout (scripts/handoff.mk). A copy of a
# committed SDC left by an earlier hand-off would look newer than the layout,
# so it is removed first.
handoff: $(HANDOFF_TILE) $(HANDOFF_CLUSTER)
	mkdir -p $(HANDOFF)/dfc_tile $(HANDOFF)/dfc_cluster
	for file in $(HANDOFF_TILE) constraints/dfc_tile_boundary.tcl; do cp $$file $(HANDOFF)/dfc_tile/$$(basename $$file | sed 's/^6_final/dfc_tile/'); done
	for file in $(HANDOFF_CLUSTER); do cp $$file $(HANDOFF)/dfc_cluster/$$(basename $$file | sed 's/^6_final/dfc_cluster/'); done
	grep -l at_mean_arrival $(wildcard $(HANDOFF_SDC)) /dev/null | xargs -r rm -f
	$(MAKE) handoff-sdc handoff-timing handoff-pins handoff-ir
	ls -l $(HANDOFF)/dfc_tile $(HANDOFF)/dfc_cluster

-include scripts/handoff.mk

# routed pictures in runs/, written by flow/common/gds_image.py from the GDS
.PHONY: route-images
route-images: $(TILE_BUILD)/6_final.gds $(CLUSTER_BUILD)/6_final.gds
	klayout -zz -r flow/common/gds_image.py -rd gds=$(TILE_BUILD)/6_final.gds \
		-rd image=$(abspath runs/dfc_tile_route.png) -rd width=420 -rd wiring="M5 M6" -rd grid="M5 M6"
	klayout -zz -r flow/common/gds_image.py -rd gds=$(CLUSTER_BUILD)/6_final.gds -rd blocks=dfc_tile \
		-rd image=$(abspath runs/dfc_cluster_route.png) -rd width=640 -rd wiring="M2 M3 M4 M5 M6 M7" -rd grid="M8 M9"

# stage products of two builds compared by content, and the first that differs
.PHONY: compare-builds
compare-builds:
	bash scripts/compare_builds.sh $(BUILD_A) $(BUILD_B) build/compare

include scripts/signature.mk
