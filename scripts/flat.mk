TILE_BUILD ?= build/dfc_tile
CLUSTER_BUILD ?= build/dfc_cluster
CHECKS_BUILD ?= build/checks
export CHECKS_BUILD

# both levels' final netlists and parasitics, linked flat
export FLAT_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
export FLAT_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
export FLAT_CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
export FLAT_CLUSTER_SPEF ?= $(CLUSTER_BUILD)/6_final.spef
FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_CLUSTER_NETLIST) $(FLAT_CLUSTER_SPEF)

.PHONY: check-flat-timing check-clock-skew check-flat-cases

# setup and hold in both modes at every corner
check-flat-timing: $(FLAT_INPUTS)
	scripts/flat_checks.sh timing

# core_clk arrivals at every register, at the slow and fast corners
check-clock-skew: $(FLAT_INPUTS)
	scripts/flat_checks.sh skew

# both checks on the good inputs, and each on its bad inputs
check-flat-cases: $(FLAT_INPUTS)
	tests/run_flat_checks.sh
