TILE_BUILD ?= build/dfc_tile
CLUSTER_BUILD ?= build/dfc_cluster
CHECKS_BUILD ?= build/checks
export CHECKS_BUILD

SCAN_CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
ROUTED_TILE_ODB ?= $(TILE_BUILD)/6_final.odb
ROUTED_CLUSTER_ODB ?= $(CLUSTER_BUILD)/6_final.odb

.PHONY: check-scan-cluster check-routed-tile check-routed-cluster check-routed-cases

check-scan-cluster: $(SCAN_CLUSTER_NETLIST) $(SCAN_TILE_NETLIST)
	sh scripts/scan_shift_cluster.sh $(SCAN_CLUSTER_NETLIST) $(SCAN_TILE_NETLIST)

check-routed-tile: $(ROUTED_TILE_ODB)
	ROUTED_LEVEL=tile ROUTED_ODB=$< openroad -no_init -exit -threads 4 scripts/check_routed.tcl

check-routed-cluster: $(ROUTED_CLUSTER_ODB)
	ROUTED_LEVEL=cluster ROUTED_ODB=$< openroad -no_init -exit -threads 4 scripts/check_routed.tcl

# every routed check and the cluster scan shift must still fail on their bad inputs
check-routed-cases: $(ROUTED_TILE_ODB) $(ROUTED_CLUSTER_ODB) $(TILE_BUILD)/4_cts.odb
	ROUTED_TILE_ODB=$(ROUTED_TILE_ODB) ROUTED_CLUSTER_ODB=$(ROUTED_CLUSTER_ODB) sh tests/run_routed_checks.sh
