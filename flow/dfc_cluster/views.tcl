# one corner a session, so that the fast view keeps its own clock-to-output
set corner $::env(CLUSTER_VIEW_CORNER)
set vt_list LVT
set corners [list $corner]
source flow/common/platform.tcl

read_lef $::env(TILE_LEF)
read_liberty [file dirname $::env(TILE_LIB_SLOW)]/dfc_tile_$corner.lib

read_db build/dfc_cluster/6_final.odb
source flow/common/settings.tcl
read_spef build/dfc_cluster/6_final.spef

# The clock gates whose ENA is tied high pass only a falling edge in OpenSTA.
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction==output"]
    if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        disconnect_pin [get_nets -of_objects $enable] $enable
    }
}

# constraints without a driver on the clocks
set file [open constraints/dfc_cluster_func.sdc]
set constraints [read $file]
close $file
set pattern {(set_driving_cell [^\n]*) \[all_inputs\]}
set narrowed {\1 [delete_from_list [all_inputs] [get_ports {core_clk scan_clk}]]}
if {[regsub -all $pattern $constraints $narrowed constraints] != 1} {
    error "constraints/dfc_cluster_func.sdc: expected one set_driving_cell on all inputs"
}
set sdc_file build/dfc_cluster/views_$corner.sdc
set file [open $sdc_file w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

puts [format "insertion delay %s %.1f" $corner [mean_clock_arrival core_clk]]
write_timing_model -library_name dfc_cluster_$corner build/dfc_cluster/dfc_cluster_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/dfc_cluster/dfc_cluster.lef
}
