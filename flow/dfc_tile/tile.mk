TILE_BUILD := build/dfc_tile
TILE_FLOW := flow/dfc_tile
TILE_RTL := $(sort $(wildcard rtl/dfc_tile*.v)) rtl/dfc_clock_gate.v
TILE_SDC := constraints/dfc_tile_func.sdc constraints/dfc_tile_shift.sdc
TILE_SIG := $(TILE_BUILD)/.sig

# The flow times the functional constraints only, and reads the shift SDC for
# its output load. The shift mode is checked in sign-off.
TILE_FLOW_SDC := constraints/dfc_tile_func.sdc constraints/dfc_tile_shift.sdc constraints/dfc_tile_boundary.tcl \
	flow/dfc_tile/boundary.tcl
TILE_COMMON := flow/common/platform.tcl flow/common/settings.tcl
TILE_VARIANT ?= base
TILE_CONTEXTS ?= 24

# The platform sets DONT_USE_CELLS itself, so the list is given in full here.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS_SETTINGS = FLOW_VARIANT=$(TILE_VARIANT) \
	VERILOG_TOP_PARAMS="CONTEXTS $(TILE_CONTEXTS)" \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	NUM_CORES=4
TILE_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(TILE_BUILD)/orfs) \
	$(TILE_ORFS_SETTINGS)

TILE_OPENROAD = openroad -no_init -exit -threads 4

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-early-views tile-image tile-sizing tile-check tile-check-cases

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-final: $(TILE_BUILD)/6_final.gds
tile-views: $(TILE_BUILD)/dfc_tile.lef $(TILE_BUILD)/dfc_tile_typical.lib $(TILE_BUILD)/dfc_tile_fast.lib
tile-early-views: $(TILE_BUILD)/cts/dfc_tile.lef $(TILE_BUILD)/cts/dfc_tile_typical.lib $(TILE_BUILD)/cts/dfc_tile_fast.lib
tile-image: $(TILE_BUILD)/3_place.png

# stage signatures
TILE_SIGNATURES := $(addprefix $(TILE_SIG)/,1_synth.sig 2_1_floorplan.sig 2_2_pins.sig 2_3_pdn.sig \
	3_place.sig 4_cts.sig 5_route.sig 5_eco.sig 6_final.sig 6_gds.sig views.sig cts_views.sig 3_place_image.sig)

$(TILE_SIG)/1_synth.sig: STAGE_SOURCES = $(TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_FLOW_SDC)
$(TILE_SIG)/1_synth.sig: STAGE_SETTINGS = $(TILE_ORFS_SETTINGS)
$(TILE_SIG)/2_1_floorplan.sig: STAGE_SOURCES = $(TILE_FLOW)/floorplan.tcl $(TILE_COMMON) flow/common/scan_swap.tcl \
	$(wildcard flow/common/outline.tcl) $(TILE_FLOW_SDC)
$(TILE_SIG)/2_2_pins.sig: STAGE_SOURCES = $(TILE_FLOW)/pins.tcl $(TILE_COMMON)
$(TILE_SIG)/2_3_pdn.sig: STAGE_SOURCES = $(TILE_FLOW)/pdn.tcl $(TILE_COMMON)
$(TILE_SIG)/3_place.sig: STAGE_SOURCES = $(TILE_FLOW)/place.tcl $(TILE_COMMON) flow/common/read_constraints.tcl \
	flow/common/constant_gates.tcl flow/common/scan_stitch.tcl flow/common/check_placed.tcl $(TILE_FLOW_SDC)
$(TILE_SIG)/4_cts.sig: STAGE_SOURCES = $(TILE_FLOW)/cts.tcl $(TILE_COMMON) flow/common/read_constraints.tcl \
	flow/common/constant_gates.tcl flow/common/check_placed.tcl $(TILE_FLOW_SDC)
$(TILE_SIG)/5_route.sig: STAGE_SOURCES = $(TILE_FLOW)/route.tcl $(TILE_COMMON) flow/common/read_constraints.tcl $(TILE_FLOW_SDC)
$(TILE_SIG)/5_route.sig: STAGE_SETTINGS = openroad -no_init -exit -threads $(TILE_ROUTE_THREADS)
$(TILE_SIG)/5_eco.sig: STAGE_SOURCES = $(TILE_FLOW)/eco.tcl flow/common/eco.tcl $(TILE_COMMON) \
	flow/common/read_constraints.tcl $(TILE_FLOW_SDC)
$(TILE_SIG)/5_eco.sig: STAGE_SETTINGS = openroad -no_init -exit -threads $(TILE_ROUTE_THREADS) extraction $(TILE_OPENROAD)
$(TILE_SIG)/6_final.sig: STAGE_SOURCES = $(TILE_FLOW)/finish.tcl $(TILE_COMMON) flow/common/read_constraints.tcl $(TILE_FLOW_SDC)
$(TILE_SIG)/views.sig $(TILE_SIG)/cts_views.sig: STAGE_SOURCES = $(TILE_FLOW)/views.tcl $(TILE_COMMON) \
	flow/common/read_constraints.tcl $(TILE_FLOW_SDC)
$(TILE_SIG)/3_place_image.sig: STAGE_SOURCES = $(TILE_FLOW)/image.tcl $(TILE_FLOW)/image.py
$(filter-out %/1_synth.sig %/5_route.sig %/5_eco.sig %/6_gds.sig,$(TILE_SIGNATURES)): STAGE_SETTINGS = $(TILE_OPENROAD)

# ORFS decides by dates on its own, so its synthesis results are cleared first
# to make a changed setting take effect.
$(TILE_BUILD)/1_synth.v: $(TILE_SIG)/1_synth.sig
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_BUILD)/orfs/results/asap7/dfc_tile/$(TILE_VARIANT)/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/dfc_tile/$(TILE_VARIANT)/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_SIG)/2_1_floorplan.sig
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_1_floorplan.log $(TILE_FLOW)/floorplan.tcl

$(TILE_BUILD)/2_2_pins.odb: $(TILE_BUILD)/2_1_floorplan.odb $(TILE_SIG)/2_2_pins.sig
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_2_pins.log $(TILE_FLOW)/pins.tcl

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_2_pins.odb $(TILE_SIG)/2_3_pdn.sig
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_3_pdn.log $(TILE_FLOW)/pdn.tcl

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_SIG)/3_place.sig
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/3_place.log $(TILE_FLOW)/place.tcl

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(TILE_SIG)/4_cts.sig
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_cts.log $(TILE_FLOW)/cts.tcl

# the router alone may use more threads (ten, pinned, while the cluster runs on four)
TILE_ROUTE_THREADS ?= 10
$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/4_cts.odb $(TILE_SIG)/5_route.sig
	openroad -no_init -exit -threads $(TILE_ROUTE_THREADS) -log $(TILE_BUILD)/logs/5_route.log $(TILE_FLOW)/route.tcl

# ECO on the routed database
# The routed database is extracted in a session of its own, because the
# extractor drops the router's patches. The ECO session mends what the
# extracted timing still misses (setup, hold within 3 ps, slew) and routes only
# the nets that it changed. With nothing to mend it writes the database
# unchanged.
$(TILE_BUILD)/5_route.spef: $(TILE_BUILD)/5_route.odb $(TILE_SIG)/5_eco.sig
	ECO_STEP=extract $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/5_extract.log $(TILE_FLOW)/eco.tcl

$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/5_route.spef $(TILE_BUILD)/5_route.odb $(TILE_SIG)/5_eco.sig
	openroad -no_init -exit -threads $(TILE_ROUTE_THREADS) -log $(TILE_BUILD)/logs/5_eco.log $(TILE_FLOW)/eco.tcl

.PHONY: tile-eco
tile-eco: $(TILE_BUILD)/5_eco.odb

# The files written beside a stage's main product are targets without a
# recipe. A stage that reads them depends on the main product as well, because
# make -n does not carry an update on through such files.
$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/6_final.odb

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_eco.odb $(TILE_SIG)/6_final.sig
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/6_final.log $(TILE_FLOW)/finish.tcl

# KLayout resolves the LEF paths in the .lyt from the folder of the DEF, so
# the technology file is written beside 6_final.def.
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_SIG)/6_gds.sig
	cp $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TILE_BUILD)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(TILE_PLATFORM)/KLayout/asap7.lyt --output $(TILE_BUILD)/klayout.lyt \
		--lef-files $(TILE_BUILD)/klayout_tech.lef $(TILE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--reference-dir $(TILE_BUILD)
	set -o pipefail; klayout -zz -rd design_name=dfc_tile -rd in_def=$(TILE_BUILD)/6_final.def \
		-rd in_files=$(TILE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_BUILD)/logs/6_gds.log

# views, one corner a session: early ones from the clock tree database for the
# cluster's synthesis and placement, and routed ones for its tree and sign-off
TILE_VIEWS = TILE_VIEW_SOURCE=final $(TILE_OPENROAD)
TILE_EARLY_VIEWS = TILE_VIEW_SOURCE=cts $(TILE_OPENROAD)

$(TILE_BUILD)/dfc_tile_slow.lib $(TILE_BUILD)/dfc_tile_slow.insertion: $(TILE_BUILD)/dfc_tile.lef

$(TILE_BUILD)/dfc_tile_fast.insertion: $(TILE_BUILD)/dfc_tile_fast.lib

$(TILE_BUILD)/dfc_tile.lef: $(TILE_BUILD)/6_final.odb $(TILE_SIG)/views.sig
	TILE_VIEW_CORNER=slow $(TILE_VIEWS) -log $(TILE_BUILD)/logs/views_slow.log $(TILE_FLOW)/views.tcl

$(TILE_BUILD)/dfc_tile_typical.lib: $(TILE_BUILD)/dfc_tile.lef $(TILE_SIG)/views.sig
	TILE_VIEW_CORNER=typical $(TILE_VIEWS) -log $(TILE_BUILD)/logs/views_typical.log $(TILE_FLOW)/views.tcl

$(TILE_BUILD)/dfc_tile_fast.lib: $(TILE_BUILD)/dfc_tile.lef $(TILE_SIG)/views.sig
	TILE_VIEW_CORNER=fast $(TILE_VIEWS) -log $(TILE_BUILD)/logs/views_fast.log $(TILE_FLOW)/views.tcl

$(TILE_BUILD)/cts/dfc_tile_slow.lib $(TILE_BUILD)/cts/dfc_tile_slow.insertion: $(TILE_BUILD)/cts/dfc_tile.lef

$(TILE_BUILD)/cts/dfc_tile_fast.insertion: $(TILE_BUILD)/cts/dfc_tile_fast.lib

$(TILE_BUILD)/cts/dfc_tile.lef: $(TILE_BUILD)/4_cts.odb $(TILE_SIG)/cts_views.sig
	TILE_VIEW_CORNER=slow $(TILE_EARLY_VIEWS) -log $(TILE_BUILD)/logs/views_cts_slow.log $(TILE_FLOW)/views.tcl

$(TILE_BUILD)/cts/dfc_tile_typical.lib: $(TILE_BUILD)/cts/dfc_tile.lef $(TILE_SIG)/cts_views.sig
	TILE_VIEW_CORNER=typical $(TILE_EARLY_VIEWS) -log $(TILE_BUILD)/logs/views_cts_typical.log $(TILE_FLOW)/views.tcl

$(TILE_BUILD)/cts/dfc_tile_fast.lib: $(TILE_BUILD)/cts/dfc_tile.lef $(TILE_SIG)/cts_views.sig
	TILE_VIEW_CORNER=fast $(TILE_EARLY_VIEWS) -log $(TILE_BUILD)/logs/views_cts_fast.log $(TILE_FLOW)/views.tcl

$(TILE_BUILD)/3_place.png: $(TILE_BUILD)/3_place.odb $(TILE_SIG)/3_place_image.sig
	$(TILE_OPENROAD) $(TILE_FLOW)/image.tcl
	klayout -zz -r $(TILE_FLOW)/image.py -rd boxes=$(TILE_BUILD)/3_place_cells.txt \
		-rd image=$(abspath $@) -rd width=480 -rd height=660

tile-check: $(TILE_BUILD)/3_place.odb
	$(TILE_OPENROAD) scripts/check_tile.tcl

# every check must still fail on its bad input
tile-check-cases: $(TILE_BUILD)/3_place.odb
	sh tests/run_tile_checks.sh

# both sizes named in the plan, each in its own variant
tile-sizing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) TILE_VARIANT=ctx16 TILE_CONTEXTS=16 tile-sizing-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) TILE_VARIANT=ctx24 TILE_CONTEXTS=24 tile-sizing-run

.PHONY: tile-sizing-run
tile-sizing-run:
	$(TILE_ORFS) synth
	grep -E "Chip area|cells$$" $(TILE_BUILD)/orfs/reports/asap7/dfc_tile/$(TILE_VARIANT)/synth_stat.txt
