# expects scan_first_chain, scan_chain_count, scan_in_port, scan_out_port,
# scan_sync_first (instance patterns, may be empty) and scan_chain_file, after
# global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { return $load }
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [llength [$load getITerms]] > 4} continue
        foreach out [$load getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach next [[$out getNet] getITerms] {
                set flop [$next getInst]
                if {[string match SDFH* [[$flop getMaster] getName]] && [[$next getMTerm] getName] eq "D"} { return $flop }
            }
        }
    }
    error "no second stage found after [$inst getName]"
}

# units: a flop, or a synchroniser's first stage followed by its second
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set second_stages {}
set units {}
foreach inst $flops {
    set first 0
    foreach pattern $scan_sync_first {
        if {[string match $pattern [$inst getName]]} { set first 1 }
    }
    if {$first} {
        set second [scan_next_flop $inst]
        lappend second_stages [$second getName]
        lappend units [list {*}[scan_center $inst] $inst $second]
    }
}
foreach inst $flops {
    if {[$inst getName] in $second_stages} continue
    set first 0
    foreach unit $units {
        if {[lindex $unit 2] eq $inst} { set first 1 }
    }
    if {!$first} { lappend units [list {*}[scan_center $inst] $inst] }
}

# Units are split by x into equal chains, west to east. Each chain runs north
# up the west half of its strip and back south down the east half, so both
# ends lie near the south edge where the scan pins are.
set units [lsort -integer -index 0 $units]
set unit_count [llength $units]
set chains {}
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set begin [expr {$c * $unit_count / $scan_chain_count}]
    set end [expr {($c + 1) * $unit_count / $scan_chain_count - 1}]
    set strip [lrange $units $begin $end]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach unit [concat $west $east] { lappend order {*}[lrange $unit 2 end] }

    # a synchroniser's first stage must not end a chain
    set last [lindex $order end]
    foreach pattern $scan_sync_first {
        if {[string match $pattern [$last getName]]} { error "chain [expr {$scan_first_chain + $c}] ends on [$last getName]" }
    }
    lappend chains $order
}

# stitch
# The flops have only QN, so every stage inverts. A chain of odd length ends
# in an inverter and one of even length in a buffer, which keeps every chain
# non-inverting from scan_in to scan_out.
set file [open $scan_chain_file w]
set vt [lindex [split [[[lindex $flops 0] getMaster] getName] _] end]
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set order [lindex $chains $c]
    set chain [expr {$scan_first_chain + $c}]
    set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]

    set previous $in_net
    set polarity 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        set polarity [expr {1 - $polarity}]
        puts $file "$chain [$inst getName] $polarity"
    }

    # the RTL ties scan_out low through a buffer, which is removed
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input_net ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} { set input_net [$pin getNet] }
        }
        odb::dbInst_destroy $driver
        if {$input_net ne "" && $input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
            set tie [[lindex [$input_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input_net
            }
        }
    }

    set cell [expr {$polarity ? "INVx2_ASAP7_75t_$vt" : "BUFx2_ASAP7_75t_$vt"}]
    set end_cell [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $out_net
    set last [lindex $order end]
    $end_cell setLocation {*}[scan_center $last]
    $end_cell setPlacementStatus PLACED
    puts "scan chain $chain: [llength $order] flops, ends in $cell"
}
close $file
