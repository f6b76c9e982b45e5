BOUNDARY_BUILD ?= build/boundary
BOUNDARY_TABLES := $(foreach corner,slow fast,$(foreach mode,func shift,$(BOUNDARY_BUILD)/$(corner)_$(mode).txt))

.PHONY: tile-boundary tile-boundary-cases

# slew at the tile inputs and load on the tile outputs in the routed cluster,
# one corner and mode a session, then the summary against the budgets
tile-boundary: $(BOUNDARY_TABLES)
	BOUNDARY_BUILD=$(BOUNDARY_BUILD) python3 scripts/tile_boundary_summary.py | tee $(BOUNDARY_BUILD)/summary.txt

$(BOUNDARY_BUILD)/%.txt: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.spef $(TILE_BUILD)/dfc_tile.lef \
		$(TILE_BUILD)/dfc_tile_slow.lib $(TILE_BUILD)/dfc_tile_fast.lib scripts/tile_boundary.tcl \
		constraints/dfc_cluster_func.sdc constraints/dfc_cluster_shift.sdc
	mkdir -p $(@D)
	BOUNDARY_CORNER=$(firstword $(subst _, ,$*)) BOUNDARY_MODE=$(lastword $(subst _, ,$*)) BOUNDARY_OUT=$@ \
		TILE_VIEWS=$(TILE_BUILD) openroad -no_init -exit -threads 1 -log $(@D)/$*.log scripts/tile_boundary.tcl

# a truncated line and a missing table must fail the summary
tile-boundary-cases:
	! BOUNDARY_BUILD=tests/cases/tile_boundary_unparsed python3 scripts/tile_boundary_summary.py
	rm -rf $(BOUNDARY_BUILD)/missing && mkdir -p $(BOUNDARY_BUILD)/missing
	cp tests/cases/tile_boundary_unparsed/slow_func.txt $(BOUNDARY_BUILD)/missing/
	! BOUNDARY_BUILD=$(BOUNDARY_BUILD)/missing python3 scripts/tile_boundary_summary.py
