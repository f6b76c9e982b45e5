# tile boundary of the routed cluster: slew at every tile input pin, load on
# every tile output pin
#
# One corner and one mode a session, as sign-off times them. The cluster's
# final database and extraction are read with the tile by its Liberty view at
# that corner. For each of the eight tile instances the table gets one line a
# signal pin:
#
#   instance row pin group direction value net driver driver_cell
#
# where value is the worst slew in ps (rise or fall) at an input pin, and the
# net's whole capacitance in fF (wire and every pin on it) at an output pin.
# row is near (the tiles beside the band) or far; group is the pin group of
# the tile boundary in the specification (token_in, token_out, credit,
# configuration, reset, scan, clock). The clock pin is listed for reference;
# its slew is the clock tree's and has no boundary budget.
#
# Stops with an error, and writes no table, when an input is missing, when the
# database holds other than eight tiles, or when a tile pin falls in no group.
#
# usage: BOUNDARY_CORNER=slow|fast BOUNDARY_MODE=func|shift BOUNDARY_OUT=file \
#        [TILE_VIEWS=build/dfc_tile] [CLUSTER_ODB=...] [CLUSTER_SPEF=...] \
#        openroad -no_init -exit scripts/tile_boundary.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting BOUNDARY_CORNER slow]
set mode [setting BOUNDARY_MODE func]
set out_file [setting BOUNDARY_OUT ""]
set views [setting TILE_VIEWS build/dfc_tile]
set odb_file [setting CLUSTER_ODB build/dfc_cluster/6_final.odb]
set spef_file [setting CLUSTER_SPEF build/dfc_cluster/6_final.spef]
set sdc_file constraints/dfc_cluster_$mode.sdc

if {$out_file eq ""} {
    error "BOUNDARY_OUT is not set"
}
if {$corner ni {slow fast typical}} {
    error "BOUNDARY_CORNER $corner: expected slow, fast or typical"
}
foreach file [list $views/dfc_tile.lef $views/dfc_tile_$corner.lib $odb_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

set vt_list LVT
set corners [list $corner]
source flow/common/platform.tcl
read_lef $views/dfc_tile.lef
read_liberty -corner $corner $views/dfc_tile_$corner.lib
read_db $odb_file
source flow/common/settings.tcl
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef_file

proc pin_group {name} {
    foreach {pattern group} {
        clk clock
        rst_n reset
        scan_* scan
        tok_in_* token_in
        tok_out_credit credit
        tok_out_* token_out
        cfg_* configuration
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    error "tile pin $name falls in no group"
}

set block [ord::get_db_block]
set tiles {}
foreach cell [get_cells -filter "ref_name==dfc_tile"] {
    lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
    error "$odb_file: [llength $tiles] instances of dfc_tile, expected 8"
}
set ys {}
foreach tile $tiles {
    set y [lindex [[$block findInst $tile] getLocation] 1]
    dict set tile_y $tile $y
    if {$y ni $ys} {
        lappend ys $y
    }
}
if {[llength $ys] != 2} {
    error "$odb_file: tiles stand in [llength $ys] rows, expected 2"
}
set near_y [lindex [lsort -integer $ys] 0]

set lines {}
foreach tile $tiles {
    set row [expr {[dict get $tile_y $tile] == $near_y ? "near" : "far"}]
    foreach pin [get_pins $tile/*] {
        set name [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$name in {VDD VSS}} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "$tile/$name is not connected"
        }
        set net_name [get_full_name $net]
        set group [pin_group $name]
        if {$direction eq "input"} {
            set value [get_property $pin slew_max]
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $drivers]} {
                set driver [get_full_name [lindex $drivers 0]]
                set driver_cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
            } else {
                set ports [get_ports -quiet -of_objects $net]
                if {![llength $ports]} {
                    error "$tile/$name: net $net_name has no driver"
                }
                set driver [get_full_name [lindex $ports 0]]
                set driver_cell port
            }
        } elseif {$direction eq "output"} {
            set value [expr {[[sta::find_net $net_name] capacitance [sta::cmd_scene] max] * 1e15}]
            set driver $tile/$name
            set driver_cell dfc_tile
        } else {
            error "$tile/$name: direction $direction"
        }
        lappend lines [format "%s %s %s %s %s %.2f %s %s %s" \
            $tile $row $name $group $direction $value $net_name $driver $driver_cell]
    }
}

set file [open $out_file w]
puts $file "# tile boundary, corner $corner, mode $mode: $odb_file with $spef_file and $views/dfc_tile_$corner.lib"
puts $file "# instance row pin group direction value(ps at inputs, fF at outputs) net driver driver_cell"
puts $file [join $lines \n]
close $file
puts "tile boundary $corner $mode: [llength $lines] pins written to $out_file"
