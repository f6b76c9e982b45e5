set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_db $::env(CHECK_DB)

# A case under tests/cases edits the database in memory before the checks.
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc multiple_of {value step} {
    set ratio [expr {$value / $step}]
    return [expr {abs($ratio - round($ratio)) < 1e-3}]
}

# outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect [expr {$aspect >= 1.2 && $aspect <= 1.4}] \
    [format "%.3f x %.3f um, %.3f (1.2 to 1.4)" [um [$die dx]] [um [$die dy]] $aspect]

# tiles
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile$index]
    if {$inst eq "NULL"} {
        result tiles 0 "u_tile$index is missing"
        continue
    }
    lappend tiles $inst
    set box [$inst getBBox]
    set tile_box($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    result orient/u_tile$index [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
    result status/u_tile$index [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
}

if {[llength $tiles] == 8} {
    # near row holds 0 to 3 west to east on one line, far row 4 to 7 above it
    set rows_ok 1
    for {set index 0} {$index < 8} {incr index} {
        set first [expr {4 * ($index / 4)}]
        if {[lindex $tile_box($index) 1] != [lindex $tile_box($first) 1]} { set rows_ok 0 }
        if {$index % 4 && [lindex $tile_box($index) 0] <= [lindex $tile_box([expr {$index - 1}]) 0]} { set rows_ok 0 }
        if {$index >= 4 && [lindex $tile_box($index) 0] != [lindex $tile_box([expr {$index - 4}]) 0]} { set rows_ok 0 }
    }
    set far_above [expr {[lindex $tile_box(4) 1] > [lindex $tile_box(0) 3]}]
    result rows [expr {$rows_ok && $far_above}] "u_tile0..3 near row, u_tile4..7 above in the same columns"

    set widths {}
    for {set index 1} {$index < 4} {incr index} {
        lappend widths [um [expr {[lindex $tile_box($index) 0] - [lindex $tile_box([expr {$index - 1}]) 2]}]]
    }
    lappend widths [um [expr {[lindex $tile_box(4) 1] - [lindex $tile_box(0) 3]}]]
    set widest [tcl::mathfunc::max {*}$widths]
    result channels [expr {$widest <= 12.0}] [format "widest %.3f um of %s (at most 12)" $widest $widths]

    # strap pitch from the VDD straps on M7 (x) and M8 (y)
    set m7 {}
    set m8 {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M7 { lappend m7 [$box xMin] }
                M8 { lappend m8 [$box yMin] }
            }
        }
    }
    set m7 [lsort -integer -unique $m7]
    set m8 [lsort -integer -unique $m8]
    if {[llength $m7] < 2 || [llength $m8] < 2} {
        result straps 0 "no VDD straps on M7 and M8"
    } else {
        set strap_x [um [expr {[lindex $m7 1] - [lindex $m7 0]}]]
        set strap_y [um [expr {[lindex $m8 1] - [lindex $m8 0]}]]
        set pitch_x [um [expr {[lindex $tile_box(1) 0] - [lindex $tile_box(0) 0]}]]
        set pitch_y [um [expr {[lindex $tile_box(4) 1] - [lindex $tile_box(0) 1]}]]
        result pitch_x [expr {[multiple_of $pitch_x $strap_x] && [multiple_of [um [expr {[lindex $tile_box(2) 0] - [lindex $tile_box(1) 0]}]] $strap_x] && [multiple_of [um [expr {[lindex $tile_box(3) 0] - [lindex $tile_box(2) 0]}]] $strap_x]}] \
            [format "tile pitch %.3f um, M7 strap pitch %.3f um" $pitch_x $strap_x]
        result pitch_y [multiple_of $pitch_y $strap_y] [format "tile pitch %.3f um, M8 strap pitch %.3f um" $pitch_y $strap_y]
    }
}

# pins
set expected {}
foreach bus {link_in0_data link_out0_data} valid {link_in0_valid link_out0_valid} credit {link_in0_credit link_out0_credit} {
    for {set bit 0} {$bit < 48} {incr bit} { lappend expected "$bus\[$bit\]" }
    lappend expected $valid $credit
}
for {set bit 0} {$bit < 18} {incr bit} { lappend expected "scan_in\[$bit\]" }
for {set bit 0} {$bit < 18} {incr bit} { lappend expected "scan_out\[$bit\]" }
for {set bit 0} {$bit < 6} {incr bit} { lappend expected "cluster_id\[$bit\]" }
lappend expected test_mode scan_en rst_n core_clk scan_clk
for {set bit 18} {$bit < 36} {incr bit} { lappend expected "scan_in\[$bit\]" }
for {set bit 18} {$bit < 36} {incr bit} { lappend expected "scan_out\[$bit\]" }
foreach bus {link_out1_data link_in1_data} valid {link_out1_valid link_in1_valid} credit {link_out1_credit link_in1_credit} {
    lappend expected $credit $valid
    for {set bit 0} {$bit < 48} {incr bit} { lappend expected "$bus\[$bit\]" }
}

set south {}
set off_south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    if {[$pin_box yMin] != [$die yMin]} {
        lappend off_south $name
    }
    lappend south [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $name]
}
result pin_edge [expr {[llength $off_south] == 0}] "[llength $off_south] pins off the south edge [lrange $off_south 0 4]"
set order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
set first_wrong -1
for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $order $index] ne [lindex $expected $index]} { set first_wrong $index; break }
}
result pin_order [expr {$first_wrong < 0 && [llength $order] == [llength $expected]}] \
    [expr {$first_wrong < 0 ? "[llength $order] pins in the router's order" : "position [expr {$first_wrong + 1}] holds [lindex $order $first_wrong], expected [lindex $expected $first_wrong]"}]

# routing layers
# The flow must route signals no higher than the top layer of the specification's limits.
set limits [open signoff/dfc_cluster.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set settings [open flow/dfc_cluster/place.tcl]
set flow_top ""
regexp -line {^set_routing_layers\s+-signal\s+\w+-(\w+)} [read $settings] -> flow_top
close $settings
result routing_layers [expr {$flow_top eq $top_layer}] "flow signal top $flow_top, limit $top_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer"

if {$failures} {
    puts "check_cluster_floorplan: $failures failed"
    exit 1
}
puts "check_cluster_floorplan: all passed"
