source tests/cases/tile_load_placed.tcl

# tok_out_valid left without an output delay
set sdc_file tests/cases/tile_func_output_missing.sdc
source flow/common/read_constraints.tcl
set setup_uncertainty 35
set hold_uncertainty 8
source flow/common/constant_gates.tcl
puts "case ready"

source flow/common/check_placed.tcl
