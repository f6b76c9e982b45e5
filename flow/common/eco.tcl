# expects a routed database read with its routing layers set, and sdc_file,
# eco_spef, eco_scan_ports, eco_hold_margin, eco_hold_setup_margin,
# eco_setup_margin, eco_slew_margin, eco_drc and eco_out
#
# A level may also set:
#   eco_plan         procedures that resize cells on the extracted timing and
#                    return {cell master_before master_after ...}
#   eco_size_margin  a slew margin in percent: each driver over the limit less
#                    that margin is first sized to the smallest cell of its
#                    function that meets it on the extracted wires (eco_slew.tcl)
#   eco_split        1 to split, with eco_size_margin, each net whose load pins
#                    are still over that target once the drivers are sized,
#                    by a buffer near its latest loads (eco_slew.tcl)

source flow/common/settings.tcl

# extraction
# OpenRCX rewrites the wires that it reads and drops the router's patches, so
# the routed database is extracted in a session of its own (ECO_STEP=extract)
# that writes only the SPEF.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_spef
    return
}

source flow/common/read_constraints.tcl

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

# planned edits
# The planning procedures resize cells and judge each trial on the extracted
# parasitics alone. They run before any estimate, because the resizer then
# estimates an edited net from placement, and a resized cell keeps its pins,
# so its nets keep their extracted parasitics.
if {[info exists eco_size_margin]} {
    source flow/common/eco_slew.tcl
    lappend eco_plan [list eco_size_slew_drivers $eco_size_margin]
}
set planned_edits {}
if {[info exists eco_plan]} {
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
    set_propagated_clock [all_clocks]
    foreach step $eco_plan {
        lappend planned_edits {*}[{*}$step]
    }
    puts "planned edits: [expr {[llength $planned_edits] / 3}] cells resized"
}
# nets whose load pins stay over the target once the drivers are sized; they
# are split by a buffer inside the incremental route (eco_split_loads)
set split_nets {}
if {[info exists eco_size_margin] && [info exists eco_split] && $eco_split} {
    set split_nets [eco_load_slew_nets \
        [expr {[sta::max_slew_check_limit] * (1 - $eco_size_margin / 100.0)}]]
}

# parasitics
# The extracted parasitics are read over placement estimates, so that the nets
# that the repair changes are estimated again from placement. The gates are
# untied first because a net edited after the estimate stops the resizer
# (EST-0104), and the SPEF reader then warns about their ENA pins.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $eco_spef
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# misses before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports $eco_scan_ports]
set_false_path -from [get_ports $eco_scan_ports]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]]
unset_path_exceptions -from [get_ports $eco_scan_ports]
set_case_analysis 0 [get_ports $eco_scan_ports]
set slew_misses [sta::max_slew_violation_count]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]]
puts "hold endpoints within the margin: $hold_misses, setup endpoints missed: $setup_misses,\
    slew violations: $slew_misses"

set block [ord::get_db_block]
if {!$hold_misses && !$slew_misses && !$setup_misses && ![llength $planned_edits]
        && ![dict size $split_nets]} {
    foreach {enable net} $tied_enables {
        connect_pin [get_nets $net] [get_pins $enable]
    }
    write_db $eco_out
    return
}

# snapshot
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set pins_before {}
set wires_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires_before [$net getName] [list [$wire count] [$wire length]]
    }
}
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The planned edits are in place already: their cells count as resized, and
# their nets as changed.
set planned_nets {}
foreach {cell before after} $planned_edits {
    dict set masters_before $cell $before
    foreach iterm [[$block findInst $cell] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set planned_nets [$net getName] 1
        }
    }
}

# hold trials
# repair_timing -hold gives up here (RSZ-0064) without a buffer, because the
# worst misses are on port registers whose setup slack at SS cannot pay for
# what they need. Each endpoint within the margin is tried with one BUFx2 at
# its pin instead, and passes if its setup slack stays at
# eco_hold_setup_margin or more. The trial buffers are removed before the
# incremental route starts, because remove_buffers inside it stops the global
# router (GRT-0703). Path ends do not survive an edit, so the endpoints are
# named first.
proc hold_buffer {name prefix} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set pin [get_pins $name]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    return [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
        -buffer_name $prefix -net_name ${prefix}_net]
}

unset_case_analysis [get_ports $eco_scan_ports]
set_false_path -from [get_ports $eco_scan_ports]
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
set passed {}
set trial 0
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    incr trial
    set buffer [get_full_name [hold_buffer $name eco_trial]]
    set pin [get_pins $name]
    set line [format "%-40s hold %6.1f -> %6.1f, setup %6.1f -> %6.1f" $name \
        $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
    if {[get_property $pin slack_max] >= $eco_hold_setup_margin} {
        lappend passed $name
        append line ", passed"
    }
    puts $line

    # insert_buffer appends a count to the name that it is given, and
    # remove_buffers strips every buffer in the design when its argument
    # matches nothing, so the buffer is removed by the name returned.
    if {$buffer eq ""} {
        error "no trial buffer at $name"
    }
    remove_buffers $buffer
}
unset_path_exceptions -from [get_ports $eco_scan_ports]
set_case_analysis 0 [get_ports $eco_scan_ports]
puts "hold endpoints tried: $trial, passed: [llength $passed]"

# The trials leave placement estimates on the nets that they touched, so the
# extracted parasitics are read again.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $eco_spef
}

# The planned edits are undone and made again inside the incremental route,
# so that the global router routes their nets again, and the extracted
# parasitics are read once more over the estimates that this leaves on them.
for {set index [expr {[llength $planned_edits] - 3}]} {$index >= 0} {incr index -3} {
    lassign [lrange $planned_edits $index [expr {$index + 2}]] cell before after
    replace_cell [get_cells $cell] $before
}
global_route -start_incremental
foreach {cell before after} $planned_edits {
    replace_cell [get_cells $cell] $after
}
if {[llength $planned_edits]} {
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
}

# long nets whose loads sizing did not bring under the target
if {[dict size $split_nets]} {
    set split_buffers [eco_split_loads $split_nets]
    puts "load slew: [llength $split_buffers] buffers inserted"
}

# slew and setup
# Setup misses are repaired by sizing first, which reroutes only the nets of
# the resized cells, and then by buffering if sizing leaves any.
repair_design -slew_margin $eco_slew_margin
if {$setup_misses} {
    repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $eco_setup_margin
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    }
}

# hold
foreach name $passed {
    hold_buffer $name eco_hold
}

# misses after, with the new nets estimated
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# changed nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
            && ![dict exists $planned_nets $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets changed by the repair: $rerouted"

# pins on worker boundaries
# The first passes of the router rebuild every kept net inside each worker
# from its wires, and stop with DRT-1231 where a wire meets a pin exactly on
# a worker's edge (a gcell line) while the pin's access point lies in the
# next worker. Route step wires often end on those lines, across the M2 pins
# of the scan flops. Such nets lose their wires here too and are routed again
# along the guides that they kept from the route step.
proc access_point {iterm} {
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
        return {}
    }
    lassign [[lindex $points 0] getPoint] x y
    set inst [$iterm getInst]
    lassign [$inst getLocation] left bottom
    set right [expr {$left + [[$inst getMaster] getWidth]}]
    set top [expr {$bottom + [[$inst getMaster] getHeight]}]
    switch [$inst getOrient] {
        R0 {return [list [expr {$left + $x}] [expr {$bottom + $y}]]}
        R180 {return [list [expr {$right - $x}] [expr {$top - $y}]]}
        MX {return [list [expr {$left + $x}] [expr {$top - $y}]]}
        MY {return [list [expr {$right - $x}] [expr {$bottom + $y}]]}
    }
    return {}
}

set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] {
    dict set grid_x $x 1
}
set grid_y {}
foreach y [$grid getGridY] {
    dict set grid_y $y 1
}
set decoder [odb::dbWireDecoder]
set boundary_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [access_point $iterm]]
    }
    $decoder begin $wire
    set hit 0
    while {!$hit} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
        if {[[$decoder getLayer] getRoutingLevel] > 2} continue
        lassign [$decoder getPoint] x y
        if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} continue
        foreach pin $pins {
            lassign $pin x1 y1 x2 y2 point
            if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2 || ![llength $point]} continue
            lassign $point access_x access_y
            if {([dict exists $grid_x $x] && $x != $access_x) || ([dict exists $grid_y $y] && $y != $access_y)} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        lappend boundary_nets [$net getName]
        odb::dbWire_destroy $wire
    }
}
puts "nets with a pin on a worker boundary: [llength $boundary_nets] ([join $boundary_nets {, }])"

foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}
global_connect
global_route -end_incremental

# guides
# Track assignment lays a wire along every guide that it reads, on top of any
# routing that the net already has, so the nets that keep their wires lose
# their guides. The global router also removes the wires of the nets that it
# routes again (the tie net of the clock gates, re-tied above), so the kept
# nets are the ones that still have wires now.
set kept {}
set routed 0
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        lappend kept $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr routed
        if {![llength [$net getGuides]]} {
            puts "no guide for [$net getName]"
            incr unguided
        }
    }
}
puts "nets to route: $routed, nets kept: [llength $kept]"
if {$unguided} {
    error "$unguided nets to route have no guide"
}

# non-default rules
# The router reads the kept wires of the clock nets back with their rule's
# double spacing, and then flags about 600 spots next to rails and pins on M2
# that it accepted when it laid them and cannot mend. Those nets go without
# the rule through the detailed route and get it back after it.
set ruled {}
foreach net $kept {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "kept nets without their rule for the route: [expr {[llength $ruled] / 2}]"

detailed_route -output_drc $eco_drc -drc_report_iter_step 5 -verbose 1
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}

# kept routing
set compared 0
set changed 0
foreach net $kept {
    set name [$net getName]
    if {![dict exists $wires_before $name]} continue
    incr compared
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict get $wires_before $name] ne [list [$wire count] [$wire length]]} {
        incr changed
    }
}
puts "kept nets whose wires the router changed: $changed of $compared"
write_db $eco_out
