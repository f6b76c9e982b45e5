# run with openroad from the repository root

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set failures {}
proc fail {message} {
    puts "FAIL $message"
    lappend ::failures $message
}

# utilization at floorplan
set block [load [setting FLOORPLAN_ODB build/dfc_tile/2_floorplan.odb]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
puts [format "utilization at floorplan %.3f" $utilization]
if {abs($utilization - 0.58) > 0.03} { fail [format "utilization %.3f is not within 0.03 of 0.58" $utilization] }

# pins on the south edge, west to east
set expected {clk rst_n scan_en}
foreach bus {scan_in scan_out} {
    for {set bit 3} {$bit >= 0} {incr bit -1} { lappend expected "$bus\[$bit\]" }
}
lappend expected cfg_valid cfg_kind
for {set bit 4} {$bit >= 0} {incr bit -1} { lappend expected "cfg_index\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend expected "cfg_data\[$bit\]" }
lappend expected tok_in_valid
for {set bit 47} {$bit >= 0} {incr bit -1} { lappend expected "tok_in_data\[$bit\]" }
lappend expected tok_out_credit tok_out_valid
for {set bit 47} {$bit >= 0} {incr bit -1} { lappend expected "tok_out_data\[$bit\]" }

set die [$block getDieArea]
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    set box [lindex $boxes 0]
    if {[$box yMin] != [$die yMin]} { fail "pin [$bterm getName] is not on the south edge" }
    lappend placed [list [$box xMin] [$bterm getName]]
}
set order {}
foreach entry [lsort -integer -index 0 $placed] { lappend order [lindex $entry 1] }
if {$order ne $expected} {
    foreach want $expected have $order {
        if {$want ne $have} { fail "pin order: $have stands where $want belongs"; break }
    }
}

# routing layers in the flow settings
set file [open [setting PLACE_SCRIPT flow/dfc_tile/place.tcl]]
set script [read $file]
close $file
if {![regexp {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $script -> bottom top]} {
    fail "no signal routing layers in the placement script"
} elseif {$bottom < 1 || $top != 6} {
    fail "signal routing layers M$bottom-M$top, not within M1-M6 with M6 on top"
}

# scan chains
# From a chain net, the next stage is the SI pin or scan_out port reached
# through buffers and inverters only (repair adds them). Returns the stage and
# the inversions on the way.
proc next_stage {net port} {
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 6} {incr depth} {
        set following {}
        foreach entry $frontier {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return [list port $inversions] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} { return [list $inst $inversions] }
                if {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
                    lappend following [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
        set frontier $following
    }
    return [list none 0]
}

set block [load [setting PLACE_ODB build/dfc_tile/3_place.odb]]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set lengths {}
for {set c 0} {$c < 4} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    set inversions 0
    while 1 {
        lassign [next_stage $net "scan_out\[$c\]"] stage added
        incr inversions $added
        if {$stage eq "port"} break
        if {$stage eq "none"} { fail "chain $c is broken after $length flops"; break }
        if {[dict get $flops [$stage getName]]} { fail "chain $c loops at [$stage getName]"; break }
        dict set flops [$stage getName] 1
        incr length
        incr inversions
        set net [[$stage findITerm QN] getNet]
    }
    if {$inversions % 2} { fail "chain $c inverts from scan_in to scan_out" }
    puts "chain $c: $length flops"
    lappend lengths $length
}
set unstitched 0
dict for {name seen} $flops { if {!$seen} { incr unstitched } }
if {$unstitched} { fail "$unstitched scan flops are on no chain" }
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} { fail "chain lengths $lengths differ by $spread" }

if {[llength $failures]} { error "[llength $failures] tile checks failed" }
puts "tile checks passed"
