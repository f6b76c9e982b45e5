source tests/cases/tile_load_placed.tcl

[[$block findInst {in_valid_q$_SDFF_PN0_}] findITerm VDD] disconnect
puts "case ready"

set sdc_file constraints/dfc_tile_func.sdc
source flow/common/read_constraints.tcl
set setup_uncertainty 35
set hold_uncertainty 8
source flow/common/constant_gates.tcl
source flow/common/check_placed.tcl
