PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = dfc_cluster
export DESIGN_NICKNAME = dfc_cluster
export PLATFORM = asap7

export VERILOG_FILES = $(filter-out $(wildcard $(PROJECT_ROOT)/rtl/dfc_tile*.v), \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dfc_cluster_func.sdc

# The tile is read from its Liberty only, so every u_tile* stays a black box.
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)

# synthesis at the slow corner, LVT only
export CORNER = WC
export ASAP7_USE_VT = LVT
