set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/5_eco.odb

# filler
# Decap cells are left out because, placed after routing, their M1 can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement
global_connect
write_db build/dfc_tile/6_final.odb
write_def build/dfc_tile/6_final.def
write_verilog build/dfc_tile/6_final.v

# extraction
# Parasitics are extracted only after the database and DEF are written,
# because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/dfc_tile/6_final.spef

# constraints
source flow/common/settings.tcl
set boundary_sdc build/dfc_tile/boundary_finish.sdc
set boundary_clock_driver 1
source flow/dfc_tile/boundary.tcl
source flow/common/read_constraints.tcl
foreach corner $corners {
    read_spef -corner $corner build/dfc_tile/6_final.spef
}

# tied clock gates
set tied_enables {}
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set net [get_nets -of_objects $enable]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        lappend tied_enables [get_full_name $enable] [get_full_name $net]
        disconnect_pin $net $enable
    }
}
puts "tied clock gates: [expr {[llength $tied_enables] / 2}]"

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# reports
foreach corner $corners {
    puts [format "insertion delay %s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
puts "scan_en free"
report_worst_slack -min
