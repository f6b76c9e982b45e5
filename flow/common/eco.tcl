# expects a routed database read with its routing layers set, sdc_file,
# eco_hold_margin and eco_out; buffers hold misses and routes the changed nets again

source flow/common/settings.tcl
source flow/common/read_constraints.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# nothing to mend
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set misses [llength [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin]]
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
if {!$misses} {
    puts "no hold misses within the margin, database unchanged"
    foreach {enable net} $tied_enables {
        connect_pin [get_nets $net] [get_pins $enable]
    }
    write_db $eco_out
    return
}

# snapshot
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold
# repair_timing stops with RSZ-0064 on a few port inputs after one buffer, so
# the remaining hold misses get buffers at the register pin, one per round.
# The nets that a buffer splits lose their extracted parasitics, which
# leaves the short stub to the register unestimated.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set hold_count 0
for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    # path ends do not survive an edit, so the endpoints are named first
    set endpoints {}
    foreach path $paths {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set added 0
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            if {[get_property $pin slack_max] < 20} {
                puts "hold miss left, setup too close: $name"
                continue
            }
            set net [get_nets -of_objects $pin]
            set cell [get_cells -of_objects $pin]
            set loads [list -load_pins $pin]
        } else {
            # an output port: the buffer goes behind the port's driver
            set net [get_nets -of_objects [get_ports $name]]
            set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
            set loads {}
        }
        incr added
        set location [[sta::sta_to_db_inst [lindex $cell 0]] getLocation]
        incr hold_count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net {*}$loads \
            -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
            -buffer_name eco_hold$hold_count -net_name eco_hold_net$hold_count
    }
    puts "hold round $round: [llength $paths] endpoints, $hold_count buffers"
    if {!$added} break
}
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# reroute what changed
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "nets rerouted: $touched"
foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}
global_connect
global_route -end_incremental
detailed_route -verbose 1
write_db $eco_out
