PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = dfc_tile
export DESIGN_NICKNAME = dfc_tile
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/dfc_tile*.v)) \
                       $(PROJECT_ROOT)/rtl/dfc_clock_gate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dfc_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# synthesis at the slow corner, LVT only
export CORNER = WC
export ASAP7_USE_VT = LVT

# The stock full-adder map and the generic ABC pass gave slower adders and
# selects than the Liberty-driven ABC mapping alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
