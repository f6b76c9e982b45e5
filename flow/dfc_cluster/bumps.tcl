read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_db build/dfc_cluster/2_2_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# bump array
# Bumps stand at a 50 um pitch, centred on the die, VDD and VSS alternating in both
# directions. Each pad is taken as 16 um square and feeds the M9 straps of its own net
# that run under it, at a source point every 2 um along each strap.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps of each net, as their centre lines
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net_name) [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

set points(VDD) {}
set points(VSS) {}
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$first_x + $column * $bump_pitch}]
        set bump_y [expr {$first_y + $row * $bump_pitch}]
        set fed 0
        foreach strap $straps($net_name) {
            lassign $strap strap_x strap_bottom strap_top
            if {abs($strap_x - $bump_x) > $pad_size / 2} continue
            for {set y [expr {$bump_y - $pad_size / 2}]} {$y <= $bump_y + $pad_size / 2 + 1e-6} {set y [expr {$y + $point_step}]} {
                if {$y < $strap_bottom || $y > $strap_top} continue
                lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $y]
                incr fed
            }
        }
        if {$fed == 0} { error "bump at $bump_x $bump_y has no $net_name strap under it" }
        lappend bumps [format "%s %.3f %.3f %d" $net_name $bump_x $bump_y $fed]
    }
}

set out [open flow/dfc_cluster/dfc_cluster_bumps.toml w]
puts $out "# written by flow/dfc_cluster/bumps.tcl from the power grid in build/dfc_cluster/2_2_pdn.odb"
foreach bump $bumps { puts $out "# bump $bump" }
puts $out "\[power\]"
foreach net_name {VDD VSS} {
    puts $out "sources.$net_name = \[\n  [join $points($net_name) ",\n  "],\n\]"
}
close $out
puts "bumps: $columns x $rows at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points"
