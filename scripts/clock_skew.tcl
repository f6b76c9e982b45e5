# run by sta from the repository root, one corner a session (FLAT_CORNER),
# in functional mode with the tree propagated

set check clock_skew
set mode func
source scripts/flat_session.tcl

set out [setting CHECKS_BUILD build/checks]/skew
file mkdir $out

set clock [get_clocks core_clk]
set period [get_property $clock period]
set skew_limit [expr {0.05 * $period}]
set insertion_budget 200

# The arrival is taken midway between the early and the late one, which
# takes the 5% derates back out.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] \
            || abs($early) > 1e20 || abs($late) > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# register arrivals
set arrivals [dict create band {}]
foreach tile $tiles {
    dict set arrivals $tile {}
}
set unclocked 0
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
        incr unclocked
        continue
    }
    set group band
    regexp {^(u_tile[0-7])/} [get_full_name $pin] -> group
    dict lappend arrivals $group $time
}
if {$unclocked} {
    lappend problems "$unclocked registers without a clock arrival"
}

# tile clock pins
# OpenSTA gives no arrival at a hierarchical pin, so the clock at a tile is
# taken at the first cell on its clk net inside the tile. The wire from the
# pin to that cell is left out of the tile's insertion delay.
set entries [dict create]
foreach tile $tiles {
    set entry ""
    foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            set time [arrival $pin]
            if {$time ne "" && ($entry eq "" || $time < $entry)} {
                set entry $time
            }
        }
    }
    if {$entry eq ""} {
        lappend problems "no clock arrival inside $tile/clk"
    }
    dict set entries $tile $entry
}

# figures
set lines [concat [list "dfc_cluster core_clk arrivals at the registers, corner $corner (ps)" ""] $input_lines [list ""]]
lappend lines [format "%-8s %9s %8s %8s %8s %10s" group registers min max mean insertion]
set all {}
set tile_arrivals {}
foreach group [concat band $tiles] {
    set values [dict get $arrivals $group]
    if {![llength $values]} {
        lappend problems "no registers in $group"
        continue
    }
    lassign [statistics $values] count minimum maximum mean
    set all [concat $all $values]
    set insertion ""
    if {$group ne "band"} {
        set tile_arrivals [concat $tile_arrivals $values]
        set entry [dict get $entries $group]
        if {$entry ne ""} {
            set insertion [format %.1f [expr {$mean - $entry}]]
            if {$corner eq "slow" && $insertion > $insertion_budget} {
                lappend problems "$group insertion $insertion ps over $insertion_budget ps"
            }
        }
    }
    lappend lines [format "%-8s %9d %8.1f %8.1f %8.1f %10s" $group $count $minimum $maximum $mean $insertion]
}

if {[llength $all]} {
    lassign [statistics $all] count minimum maximum mean
    set skew [expr {$maximum - $minimum}]
    lappend lines "" [format "cluster-wide skew %.1f ps (limit %.1f ps)" $skew $skew_limit]
    if {$skew > $skew_limit} {
        lappend problems [format "cluster-wide skew %.1f ps over %.1f ps" $skew $skew_limit]
    }
}
if {[llength $tile_arrivals] && [llength [dict get $arrivals band]]} {
    set offset [expr {[lindex [statistics $tile_arrivals] 3] - [lindex [statistics [dict get $arrivals band]] 3]}]
    lappend lines [format "tiles' mean minus band's mean %.1f ps" $offset]
}
if {$corner eq "slow"} {
    lappend lines "tile insertion budget $insertion_budget ps, from the first cell on the tile's clk net"
}

puts [join $lines \n]
if {[llength $problems]} {
    lappend lines "" "FAIL $check $mode $corner: [join $problems {; }]"
} else {
    lappend lines "" "PASS $check $mode $corner"
}
set file [open $out/$corner.rpt w]
puts $file [join $lines \n]
close $file
verdict "$check $mode $corner"
