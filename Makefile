SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/dfc_tile/tile.mk
include flow/dfc_cluster/cluster.mk
include model/protocol/model.mk
include scripts/checks.mk

SIGNOFF_OUT := build/signoff-runs

.PHONY: help test ci function tile-ci early early-tile early-cluster project-checks

help:
	@echo "make test      the checks that CI runs (see README)"
	@echo "make model     protocol model checking (rumur), outside CI"
	@echo "make tile-place cluster-place   flow through placement"

test: ci

ci: function tile-ci early project-checks
	@echo "ci: all checks passed"

# bench, coverage and mutants of the cluster, with the lock
function:
	signoff run signoff/dfc_cluster.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# tile flow through placement, then the floorplan and scan checks and their bad inputs
tile-ci: tile-place tile-check-cases

early: early-tile early-cluster

# four-state reset, scan shift and SLVT share, each with its bad input
project-checks: $(TILE_BUILD)/3_place.odb
	sh tests/run_project_checks.sh

early-tile: $(TILE_BUILD)/3_place.odb
	signoff run signoff/dfc_tile.toml --early $< --out $(SIGNOFF_OUT)/early-tile

# the cluster flow names the tile views by absolute path
$(abspath $(TILE_BUILD))/%: $(TILE_BUILD)/%
	@test -f $@

early-cluster: $(CLUSTER_BUILD)/1_synth.v $(TILE_BUILD)/dfc_tile_typical.lib $(TILE_BUILD)/dfc_tile_fast.lib
	signoff run signoff/dfc_cluster.toml --early $< --out $(SIGNOFF_OUT)/early-cluster
