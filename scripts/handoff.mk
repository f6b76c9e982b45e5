TILE_BUILD ?= build/dfc_tile
CLUSTER_BUILD ?= build/dfc_cluster
HANDOFF_OUT ?= build/handoff

HANDOFF_OPENROAD = openroad -no_init -exit -threads 4
REPORT_INPUTS = scripts/timing_report.tcl flow/common/platform.tcl flow/common/read_constraints.tcl

.PHONY: handoff-sdc handoff-timing handoff-pins handoff-checks

# SDCs resolved on the final layout, one level and mode a session, with the
# port path figures of the committed SDC in the same session for the check
HANDOFF_SDC := $(foreach level,dfc_tile dfc_cluster,$(foreach mode,func shift,$(HANDOFF_OUT)/$(level)/$(level)_$(mode).sdc))
SDC_INPUTS = scripts/handoff_sdc.tcl scripts/handoff_figures.tcl flow/common/platform.tcl \
	flow/common/read_constraints.tcl

handoff-sdc: $(HANDOFF_SDC)

$(HANDOFF_OUT)/dfc_tile/dfc_tile_%.sdc: $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
		constraints/dfc_tile_%.sdc $(SDC_INPUTS)
	mkdir -p $(HANDOFF_OUT)/sdc
	SDC_LEVEL=dfc_tile SDC_MODE=$* SDC_OUT=$@ SDC_FIGURES=$(HANDOFF_OUT)/sdc/dfc_tile_$*.figures TILE_BUILD=$(TILE_BUILD) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/sdc/dfc_tile_$*.log scripts/handoff_sdc.tcl

$(HANDOFF_OUT)/dfc_cluster/dfc_cluster_%.sdc: $(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final.spef \
		$(TILE_BUILD)/dfc_tile.lef $(TILE_BUILD)/dfc_tile_slow.lib $(TILE_BUILD)/dfc_tile_typical.lib \
		$(TILE_BUILD)/dfc_tile_fast.lib constraints/dfc_cluster_%.sdc $(SDC_INPUTS)
	mkdir -p $(HANDOFF_OUT)/sdc
	SDC_LEVEL=dfc_cluster SDC_MODE=$* SDC_OUT=$@ SDC_FIGURES=$(HANDOFF_OUT)/sdc/dfc_cluster_$*.figures \
		TILE_BUILD=$(TILE_BUILD) CLUSTER_BUILD=$(CLUSTER_BUILD) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/sdc/dfc_cluster_$*.log scripts/handoff_sdc.tcl

# setup and hold at SS and FF in both modes, one level, mode and corner a session
HANDOFF_TIMING := $(foreach level,dfc_tile dfc_cluster,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(foreach check,setup hold,$(HANDOFF_OUT)/timing/$(level)_$(mode)_$(corner)_$(check).rpt))))

handoff-timing: $(HANDOFF_TIMING)

$(HANDOFF_OUT)/timing/dfc_tile_%_setup.rpt $(HANDOFF_OUT)/timing/dfc_tile_%_hold.rpt: \
		$(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
		constraints/dfc_tile_func.sdc constraints/dfc_tile_shift.sdc $(REPORT_INPUTS)
	mkdir -p $(@D)
	REPORT_LEVEL=dfc_tile REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
		REPORT_OUT=$(@D) TILE_BUILD=$(TILE_BUILD) \
		$(HANDOFF_OPENROAD) -log $(@D)/dfc_tile_$*.log scripts/timing_report.tcl

# The cluster is timed with the tile's Liberty view of the same corner.
$(HANDOFF_OUT)/timing/dfc_cluster_%_setup.rpt $(HANDOFF_OUT)/timing/dfc_cluster_%_hold.rpt: \
		$(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final.spef \
		$(TILE_BUILD)/dfc_tile.lef $(TILE_BUILD)/dfc_tile_slow.lib $(TILE_BUILD)/dfc_tile_fast.lib \
		constraints/dfc_cluster_func.sdc constraints/dfc_cluster_shift.sdc $(REPORT_INPUTS)
	mkdir -p $(@D)
	REPORT_LEVEL=dfc_cluster REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
		REPORT_OUT=$(@D) TILE_BUILD=$(TILE_BUILD) CLUSTER_BUILD=$(CLUSTER_BUILD) \
		$(HANDOFF_OPENROAD) -log $(@D)/dfc_cluster_$*.log scripts/timing_report.tcl

# south-edge pins of the cluster from west to east, from the layout; the
# abstract must give the same table
handoff-pins: $(HANDOFF_OUT)/dfc_cluster_pins.csv

$(HANDOFF_OUT)/dfc_cluster_pins.csv: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/dfc_cluster.lef \
		doc/interface.rst scripts/pin_order.tcl
	PINS_LEF=$(CLUSTER_BUILD)/dfc_cluster.lef PINS_CSV=$(HANDOFF_OUT)/dfc_cluster_pins_lef.csv \
		$(HANDOFF_OPENROAD) scripts/pin_order.tcl
	PINS_ODB=$(CLUSTER_BUILD)/6_final.odb PINS_CSV=$@ $(HANDOFF_OPENROAD) scripts/pin_order.tcl
	cmp $@ $(HANDOFF_OUT)/dfc_cluster_pins_lef.csv

# the pin order check, the timing reports and the resolved SDCs on their good
# and bad inputs
handoff-checks: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/dfc_cluster.lef $(CLUSTER_BUILD)/6_final.spef \
		$(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef $(HANDOFF_SDC) scripts/handoff_sdc_check.tcl
	TILE_BUILD=$(TILE_BUILD) CLUSTER_BUILD=$(CLUSTER_BUILD) FLAT_TILE_SPEF=$(TILE_BUILD)/6_final.spef \
		PINS_ODB=$(CLUSTER_BUILD)/6_final.odb PINS_LEF_GOOD=$(CLUSTER_BUILD)/dfc_cluster.lef \
		HANDOFF_OUT=$(HANDOFF_OUT) sh tests/run_handoff_checks.sh
