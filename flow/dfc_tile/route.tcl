set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/4_cts.odb
source flow/common/settings.tcl
set boundary_sdc build/dfc_tile/boundary_route.sdc
set boundary_clock_driver 1
source flow/dfc_tile/boundary.tcl
source flow/common/read_constraints.tcl

# global route
# The platform derates M2 to M7 by a quarter. In the first routing run M2 and
# M3 were 60% used at global route while M4 to M6 were 33%, 24% and 6% used,
# and the detailed router's markers were almost all on M2 and M3 (11,787 after
# iteration 0, 24 minutes for iteration 1). M2 and M3 are therefore derated by
# a half and four tenths, which moves demand to M4 and M5. On overflow the run
# stops and keeps the database and the congestion report for the viewer.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_routing_layers -signal M2-M6 -clock M4-M6
pin_access
if {[catch {global_route -congestion_report_file build/dfc_tile/5_1_congestion.rpt -verbose} message]} {
    write_db build/dfc_tile/5_1_grt_failed.odb
    error "global route: $message"
}
write_guides build/dfc_tile/5_1_route.guide

# tied clock gates
# OpenSTA passes only the falling edge through an ICG whose ENA is tied high,
# so those ENA pins are left floating while timing is repaired. They are tied
# again inside the incremental route below, so that their nets are routed.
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

# port delays from the routed tree
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# Run route3 added repair_design with a 20% margin here, for the 14 pins that
# broke the 320 ps slew limit at SS once route2 was routed, and a second setup
# repair after hold. It buffered five nets, and its detailed route stalled at
# 4 markers for two hours, so the step is back to route2's, which routed clean.
# Setup is repaired to a 12 ps margin, because in run so3 a path that global
# route estimated at -0.3 ps after repair was signed off at -10.5 ps, its two
# placement buffers driving long nets 102 and 138 ps slower once routed.
repair_timing -setup -skip_pin_swap -setup_margin 12
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# legalize and reroute
global_route -start_incremental
detailed_placement
optimize_mirroring
foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}
global_connect
global_route -end_incremental -congestion_report_file build/dfc_tile/5_1_congestion_repair.rpt
write_db build/dfc_tile/5_1_grt.odb

# reports at global route
foreach {enable net} $tied_enables {
    disconnect_pin [get_nets $net] [get_pins $enable]
}
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}

# detailed route
detailed_route -output_drc build/dfc_tile/5_route_drc.rpt -output_maze build/dfc_tile/5_route_maze.log \
    -drc_report_iter_step 5 -verbose 1
write_db build/dfc_tile/5_route.odb
