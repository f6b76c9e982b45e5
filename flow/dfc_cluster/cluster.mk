CLUSTER_BUILD := build/dfc_cluster
CLUSTER_FLOW := flow/dfc_cluster
CLUSTER_RTL := $(filter-out $(wildcard rtl/dfc_tile*.v), $(sort $(wildcard rtl/*.v)))
CLUSTER_SDC := constraints/dfc_cluster_func.sdc constraints/dfc_cluster_shift.sdc

export TILE_LEF ?= $(abspath build/dfc_tile/dfc_tile.lef)
export TILE_LIB_SLOW ?= $(abspath build/dfc_tile/dfc_tile_slow.lib)
export TILE_LIB_FAST ?= $(abspath build/dfc_tile/dfc_tile_fast.lib)

# The platform sets DONT_USE_CELLS itself, so the list is given in full here.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(CLUSTER_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(CLUSTER_BUILD)/orfs) \
	DONT_USE_CELLS="$(CLUSTER_DONT_USE)" \
	NUM_CORES=4

CLUSTER_OPENROAD = openroad -no_init -exit -threads 4 -log

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-bumps cluster-check cluster-check-bad

cluster-synth: $(CLUSTER_BUILD)/1_synth.v
cluster-floorplan: $(CLUSTER_BUILD)/2_2_pdn.odb
cluster-place: $(CLUSTER_BUILD)/3_3_place.odb
cluster-bumps: $(CLUSTER_FLOW)/dfc_cluster_bumps.toml

$(CLUSTER_BUILD)/1_synth.v: $(CLUSTER_RTL) $(CLUSTER_FLOW)/config.mk $(CLUSTER_SDC) $(TILE_LIB_SLOW)
	$(CLUSTER_ORFS) synth
	cp $(CLUSTER_BUILD)/orfs/results/asap7/dfc_cluster/base/1_2_yosys.v $@
	cp $(CLUSTER_BUILD)/orfs/reports/asap7/dfc_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/1_synth_stat.txt

$(CLUSTER_BUILD)/2_1_floorplan.odb: $(CLUSTER_BUILD)/1_synth.v $(CLUSTER_FLOW)/floorplan.tcl $(TILE_LEF)
	$(CLUSTER_OPENROAD) $(CLUSTER_BUILD)/2_1_floorplan.log $(CLUSTER_FLOW)/floorplan.tcl

$(CLUSTER_BUILD)/2_2_pdn.odb: $(CLUSTER_BUILD)/2_1_floorplan.odb $(CLUSTER_FLOW)/pdn.tcl
	$(CLUSTER_OPENROAD) $(CLUSTER_BUILD)/2_2_pdn.log $(CLUSTER_FLOW)/pdn.tcl

$(CLUSTER_BUILD)/3_3_place.odb: $(CLUSTER_BUILD)/2_2_pdn.odb $(CLUSTER_FLOW)/place.tcl \
		flow/common/scan_stitch.tcl $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	$(CLUSTER_OPENROAD) $(CLUSTER_BUILD)/3_place.log $(CLUSTER_FLOW)/place.tcl

$(CLUSTER_FLOW)/dfc_cluster_bumps.toml: $(CLUSTER_BUILD)/2_2_pdn.odb $(CLUSTER_FLOW)/bumps.tcl
	$(CLUSTER_OPENROAD) $(CLUSTER_BUILD)/bumps.log $(CLUSTER_FLOW)/bumps.tcl

cluster-check: $(CLUSTER_BUILD)/3_3_place.odb
	CHECK_DB=$< $(CLUSTER_OPENROAD) $(CLUSTER_BUILD)/check_floorplan.log scripts/check_cluster_floorplan.tcl

# The check must reject a floorplan with a moved tile, a mirrored tile and two pins swapped.
cluster-check-bad: $(CLUSTER_BUILD)/3_3_place.odb
	! CHECK_DB=$< CHECK_EDIT=tests/cases/cluster_floorplan_bad.tcl \
		$(CLUSTER_OPENROAD) $(CLUSTER_BUILD)/check_floorplan_bad.log scripts/check_cluster_floorplan.tcl

.PHONY: cluster-image
cluster-image: $(CLUSTER_BUILD)/3_place.png

$(CLUSTER_BUILD)/3_place.png: $(CLUSTER_BUILD)/3_3_place.odb $(CLUSTER_FLOW)/image.tcl $(CLUSTER_FLOW)/image.py
	openroad -no_init -exit $(CLUSTER_FLOW)/image.tcl
	python3 $(CLUSTER_FLOW)/image.py $(CLUSTER_BUILD)/3_place_cells.txt $@ 640
