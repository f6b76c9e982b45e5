set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl

read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

read_db build/dfc_cluster/4_1_band.odb
source flow/common/settings.tcl
set sdc_file constraints/dfc_cluster_func.sdc
source flow/common/read_constraints.tcl

# tied clock gates
# OpenSTA passes only the falling edge through an ICG whose ENA is tied high.
# Their ENA pins float while the tree is built and repaired, as in the tile.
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

set tile_pins {}
foreach cell [get_cells -filter "ref_name==dfc_tile" *] {
    lappend tile_pins [get_pins [get_full_name $cell]/clk]
}
set root_net [get_nets -of_objects [lindex $tile_pins 0]]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# tile branch
# Buffers and nets get different names, because insert_buffer numbers both
# from one counter, and a cell and a net of one name stop Yosys from reading
# the netlist. The band's tree is built in a session of its own, because a second tree in
# one session stops with CTS-0065. The tree builder's tree for the eight clk
# pins alone spread them over 190 ps, so the branch is an H-tree placed by
# hand: a buffer beside each pin, one between each pair of columns, one on
# each row, and a root in the middle vertical channel, equally far from both
# row buffers. The pins sit on the tiles' lower left corners, so the bottom
# row's buffers stand in the band and the top row's in the channel between rows.
set band_head {}
foreach pin [get_pins -of_objects $root_net -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "dfc_tile"} {
        lappend band_head $pin
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc tile_corner {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc branch_buffer {loads x y name} {
    global root_net
    set inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $root_net -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    return [get_pins [get_full_name $inst]/A]
}

set rows {{u_tile0 u_tile1 u_tile2 u_tile3} {u_tile4 u_tile5 u_tile6 u_tile7}}
set row_heads {}
set row_centers {}
foreach row $rows side {bottom top} {
    set leaves {}
    set xs {}
    foreach tile $row {
        lassign [tile_corner $tile] x0 y0
        lappend leaves [branch_buffer [get_pins $tile/clk] [expr {$x0 + 1.0}] [expr {$y0 - 2.0}] ${tile}_clk_leaf]
        lappend xs $x0
    }
    set y [expr {$y0 - 2.0}]
    set left_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2 + 1.0}]
    set right_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2 + 1.0}]
    set pairs [list [branch_buffer [lrange $leaves 0 1] $left_x $y tile_clk_${side}_left] \
        [branch_buffer [lrange $leaves 2 3] $right_x $y tile_clk_${side}_right]]
    set center_x [expr {($left_x + $right_x) / 2}]
    lappend row_heads [branch_buffer $pairs $center_x $y tile_clk_${side}]
    lappend row_centers $center_x $y
}
lassign [tile_corner u_tile1] x0 y0 x1 y1
lassign [tile_corner u_tile2] x2
set root_x [expr {($x1 + $x2) / 2}]
set root_y [expr {([lindex $row_centers 1] + [lindex $row_centers 3]) / 2}]
set tile_root_pin [branch_buffer $row_heads $root_x $root_y tile_clk_root]
set tile_root [get_full_name [get_cells -of_objects $tile_root_pin]]
set feed_pin [branch_buffer $tile_root_pin $root_x [expr {$root_y / 2}] tile_clk_feed]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

set tile_views [file dirname $::env(TILE_LIB_SLOW)]
foreach corner {slow fast} {
    set file [open $tile_views/dfc_tile_$corner.insertion]
    set tile_insertion($corner) [string trim [read $file]]
    close $file
}

proc tile_register_offset {corner} {
    global tile_pins tile_insertion
    estimate_parasitics -placement
    set band [mean_clock_arrival core_clk $corner]
    set sum 0.0
    foreach pin $tile_pins {
        set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
        set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]}]
    }
    return [expr {$sum / [llength $tile_pins] * 1e12 + $tile_insertion($corner) - $band}]
}

set offset [tile_register_offset slow]
puts [format "tile registers against band, slow, no delay buffers: %.1f ps" $offset]
if {$offset > 0} {
    set head $band_head
    set side band
    set sign 1
} else {
    set head $feed_pin
    set side tile
    set sign -1
}
set delay_count 0
while {$sign * $offset > 6 && $delay_count < 64} {
    incr delay_count
    set location [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $head 0]]]] getLocation]
    set delay [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $root_net -load_pins $head \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name ${side}_clk_delay -net_name ${side}_clk_delay_net]]
    set head [get_pins $delay/A]
    set offset [tile_register_offset slow]
    puts [format "tile registers against band, slow, %d delay buffers on the %s side: %.1f ps" $delay_count $side $offset]
}
puts [format "tile registers against band, fast: %.1f ps" [tile_register_offset fast]]

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# timing after the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# scan_en and test_mode are freed for hold repair only, so that shift paths get
# their buffers too. Both are constant in each mode, so their own paths are left out.
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# detailed placement
detailed_placement
optimize_mirroring

# tie the gates again
foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}
global_connect
write_db build/dfc_cluster/4_cts.odb

# reports
foreach {enable net} $tied_enables {
    disconnect_pin [get_nets $net] [get_pins $enable]
}
estimate_parasitics -placement
report_worst_slack -max
foreach corner {slow fast} {
    puts [format "band insertion delay %s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
foreach cell [get_cells -filter "ref_name==dfc_tile" *] {
    set tile [get_full_name $cell]
    set vertex [lindex [[sta::find_pin $tile/clk] vertices] 0]
    dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise] core_clk] {
        puts [format "tile clk pin %s %s %.1f" $corner $tile [expr {$seconds * 1e12}]]
    }
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach {enable net} $tied_enables {
    connect_pin [get_nets $net] [get_pins $enable]
}

# legality, supplies and constraints
set setup_uncertainty 35
set hold_uncertainty 8
source flow/common/constant_gates.tcl
source flow/common/check_placed.tcl
