# expects dbu and failures from the check that sources it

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

# orientation, rows, channels and pitch of the eight tiles
proc check_tile_grid {block} {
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
}
