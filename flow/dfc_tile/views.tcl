# one corner a session, so that the fast view keeps its own clock-to-output
set corner $::env(TILE_VIEW_CORNER)
set vt_list LVT
set corners [list $corner]
source flow/common/platform.tcl

# The routed views come from the extracted final database. The early views,
# from the clock tree database on estimated wires, let the cluster be
# synthesized and placed while the tile is routed.
if {$::env(TILE_VIEW_SOURCE) eq "final"} {
    set view_dir build/dfc_tile
    read_db build/dfc_tile/6_final.odb
    source flow/common/settings.tcl
    read_spef build/dfc_tile/6_final.spef
} else {
    set view_dir build/dfc_tile/cts
    file mkdir $view_dir
    read_db build/dfc_tile/4_cts.odb
    source flow/common/settings.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The clock gates whose ENA is tied high pass only a falling edge in OpenSTA.
# Their ENA pins are left floating in this session, which is not saved, so
# that the model gets the arcs of the registers behind them.
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction==output"]
    if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        disconnect_pin [get_nets -of_objects $enable] $enable
    }
}

# constraints at the boundary budgets, without a driver on clk
set boundary_sdc $view_dir/views_$corner.sdc
set boundary_clock_driver 0
source flow/dfc_tile/boundary.tcl
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set insertion [mean_clock_arrival core_clk]
puts [format "insertion delay %s %.1f" $corner $insertion]
set file [open $view_dir/dfc_tile_$corner.insertion w]
puts $file [format %.1f $insertion]
close $file
write_timing_model -library_name dfc_tile_$corner $view_dir/dfc_tile_$corner.lib

# pin limits
# write_timing_model writes no design rules, so the boundary budgets are added
# to the model as max_transition on each input and max_capacitance on each
# output (ps and fF, the model's units).
set lib_file $view_dir/dfc_tile_$corner.lib
set file [open $lib_file]
set model [read $file]
close $file
foreach {group direction ports budget} $tile_boundary {
    set limit [dict get {input max_transition output max_capacitance} $direction]
    foreach port [get_ports $ports] {
        set key "pin(\"[get_full_name $port]\") \{\n"
        set at [string first $key $model]
        if {$at < 0 || [string first $key $model [expr {$at + 1}]] >= 0} {
            error "$lib_file: expected one pin group for [get_full_name $port]"
        }
        set line_start [expr {$at + [string length $key]}]
        set line_end [string first "\n" $model $line_start]
        if {[string trim [string range $model $line_start $line_end]] ne "direction : $direction;"} {
            error "$lib_file: [get_full_name $port] does not begin with its direction"
        }
        set model [string replace $model $line_end $line_end "\n      $limit : $budget;\n"]
    }
}
set note "write_timing_model of OpenROAD; pin limits from constraints/dfc_tile_boundary.tcl added by flow/dfc_tile/views.tcl"
if {[regsub {\n  comment\s*: "";} $model "\n  comment : \"$note\";" model] != 1} {
    error "$lib_file: no empty comment to fill"
}
set file [open $lib_file w]
puts -nonewline $file $model
close $file

# abstract
# The obstructions cover the whole outline on every layer, so that the abstract
# does not depend on how far the tile's own wiring reaches. The views from the
# tree database and from the routed tile are then identical, and the cluster is
# placed and routed on the same abstract as it is signed off with. The pins sit
# on the south edge and are reached from outside the outline.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dfc_tile.lef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "RECT  0 0 %.3f %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    set file [open $view_dir/dfc_tile.lef]
    set abstract [read $file]
    close $file
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $abstract obstructions]} {
        error "$view_dir/dfc_tile.lef: no obstructions written"
    }
    lassign $obstructions first last
    set section [string range $abstract $first $last]
    regsub -all {RECT[^;]*;} $section $outline section
    set file [open $view_dir/dfc_tile.lef w]
    puts -nonewline $file [string replace $abstract $first $last $section]
    close $file
}
