source tests/cases/tile_load_placed.tcl
puts "case ready"

set sdc_file tests/cases/tile_func_nomatch.sdc
source flow/common/read_constraints.tcl
