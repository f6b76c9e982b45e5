TILE_BUILD ?= build/dfc_tile
CLUSTER_BUILD ?= build/dfc_cluster
CHECKS_BUILD ?= build/checks
export CHECKS_BUILD

# later databases can replace these in a sign-off run
SCAN_ODB ?= $(TILE_BUILD)/3_place.odb
SLVT_TILE_ODB ?= $(TILE_BUILD)/3_place.odb
SLVT_CLUSTER_ODB ?= $(CLUSTER_BUILD)/3_3_place.odb

.PHONY: check-fourstate check-scan-shift check-slvt check-project-cases

check-fourstate:
	scripts/fourstate_reset.sh

check-scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh $(SCAN_ODB)

check-slvt: $(SLVT_TILE_ODB) $(SLVT_CLUSTER_ODB)
	SLVT_ODB=$(SLVT_TILE_ODB) openroad -no_init -exit -threads 4 scripts/slvt_share.tcl
	SLVT_ODB=$(SLVT_CLUSTER_ODB) openroad -no_init -exit -threads 4 scripts/slvt_share.tcl

check-project-cases: $(TILE_BUILD)/3_place.odb
	tests/run_project_checks.sh
