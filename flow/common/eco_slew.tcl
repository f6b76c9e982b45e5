# driver sizing on the extracted slew
# expects the ECO session of flow/common/eco.tcl, with only the extracted
# parasitics read
#
# repair_design judges an edited net from placement, and a placement
# estimate of a band net that detours round a tile is too short; in run r1
# it left three band drivers over 320 ps at SS. Here each driver whose slew
# on the extracted wires is over the limit less the margin is sized to the
# smallest cell of its function that meets that. It runs in the ECO's
# planning step, before any estimate, so that a resized cell's nets keep
# their extracted parasitics through every trial. A driver that no size
# serves is left to repair_design, which buffers it.

# the cells of the same function and pins, smallest first
proc eco_size_candidates {master} {
    if {![regexp {^(.*?)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> stem suffix]} {
        return {}
    }
    set ports {}
    foreach port [get_lib_pins -of_objects [get_lib_cells */$master]] {
        lappend ports [get_name $port]
    }
    set found {}
    foreach cell [get_lib_cells */${stem}x*$suffix] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $stem]x\[0-9\]+f?$suffix\$" $name]} continue
        if {[string match *x1p* $name] || [string match *xp* $name]} continue
        set other {}
        foreach port [get_lib_pins -of_objects $cell] {
            lappend other [get_name $port]
        }
        if {[lsort -unique $other] ne [lsort -unique $ports]} continue
        dict set found $name [get_property $cell area]
    }
    return [dict keys [lsort -real -stride 2 -index 1 $found]]
}

# slews at the output pins of the cell and of the drivers of its inputs:
# {output worst_output inputs {pin slew ...}}
proc eco_local_slews {cell} {
    set output 0.0
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $cell]] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {[get_property $pin direction] eq "output"} {
            set output [expr {max($output, [get_property $pin slew_max])}]
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set inputs [get_full_name $driver] [get_property $driver slew_max]
        }
    }
    return [list $output $inputs]
}

# a size passes when its own output meets the target and no driver of its
# inputs ends over the target, or over its slew before if that was higher
proc eco_size_passes {cell target inputs_before} {
    lassign [eco_local_slews $cell] output inputs
    if {$output > $target} {
        return 0
    }
    dict for {driver slew} $inputs {
        set before [expr {[dict exists $inputs_before $driver] ? [dict get $inputs_before $driver] : 0.0}]
        if {$slew > max($target, $before)} {
            return 0
        }
    }
    return 1
}

proc eco_size_slew_drivers {margin} {
    set block [ord::get_db_block]
    # every output pin of ASAP7 carries a max_transition of 320 ps
    set limit [sta::max_slew_check_limit]
    set target [expr {$limit * (1 - $margin / 100.0)}]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew > $target} {
                lappend drivers [list [$inst getName] $slew]
            }
        }
    }
    puts [format "slew sizing: %d drivers over %.1f ps (the %.0f ps limit less %s%%)" \
        [llength $drivers] $target $limit $margin]
    set edits {}
    foreach entry [lsort -real -decreasing -index 1 $drivers] {
        lassign $entry cell slew
        set master [get_property [get_cells $cell] ref_name]
        lassign [eco_local_slews $cell] output inputs_before
        set chosen ""
        foreach candidate [eco_size_candidates $master] {
            if {$candidate eq $master} continue
            replace_cell [get_cells $cell] $candidate
            if {[eco_size_passes $cell $target $inputs_before]} {
                set chosen $candidate
                set trial [lindex [eco_local_slews $cell] 0]
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell [get_cells $cell] $master
            puts [format "slew sizing: %s %s %.1f ps, no size meets %.1f ps, left to buffering" \
                $cell $master $slew $target]
        } else {
            puts [format "slew sizing: %s %s -> %s, %.1f -> %.1f ps" $cell $master $chosen $slew $trial]
            lappend edits $cell $master $chosen
        }
    }
    return $edits
}

# load pins over the target on the extracted wires, by net:
# {net {pin slew ...} ...}
# Sizing mends a driver's own slew, but on a long net with many loads the
# slew is lost in the wire: in run cr1 a BUFx24 at 17 ps drove 42 loads to
# 325 ps, and a BUFx6f at 106 ps drove 46 loads to 326 ps. With eco_split
# set, those nets are split by a buffer (eco_split_loads); in run cr3 that
# left the router with 453 markers in the crossbar, and the step is off.
# Clock and supply nets are left out, and so are the tiles' pins, whose
# Liberty views set no slew limit. With eco_split_tile_outputs set, only nets
# driven by a tile's output pin are taken.
proc eco_load_slew_nets {target} {
    set block [ord::get_db_block]
    set found {}
    set tile_outputs [expr {[info exists ::eco_split_tile_outputs] && $::eco_split_tile_outputs}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {$tile_outputs} {
            set from_tile 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                    set from_tile 1
                }
            }
            if {!$from_tile} continue
        }
        set over {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew > $target} {
                lappend over [get_full_name $pin] $slew
            }
        }
        if {[llength $over]} {
            dict set found [$net getName] $over
        }
    }
    puts [format "load slew: %d nets with load pins over %.1f ps on the extracted wires" \
        [dict size $found] $target]
    return $found
}

# The loads of each net that eco_load_slew_nets found are ranked by their
# extracted slew, and the later half of them (at least every pin over the
# target) move to a BUFx4f at their centroid, which takes their pins and
# the wire among them off the driver's net. A net with one load gets the
# buffer halfway between its driver and that load instead, and a net driven
# by a tile's pin gets it two rows below that pin, because the tile's own
# output buffer can't be sized from here. Returns the buffers' names.
proc eco_split_loads {nets} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set buffers {}
    set index 0
    dict for {name over} $nets {
        set net [$block findNet $name]
        set ranked {}
        set driver {}
        foreach iterm [$net getITerms] {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set pin [sta::find_pin $pin_name]
            lappend ranked [list $pin [get_property $pin slew_max] $iterm]
        }
        set ranked [lsort -real -decreasing -index 1 $ranked]
        set count [expr {max([llength $over] / 2, ([llength $ranked] + 1) / 2)}]
        set moved [lrange $ranked 0 [expr {$count - 1}]]
        set x 0.0
        set y 0.0
        set pins {}
        foreach entry $moved {
            lassign [[lindex $entry 2] getAvgXY] ok px py
            set x [expr {$x + $px / $count}]
            set y [expr {$y + $py / $count}]
            lappend pins [lindex $entry 0]
        }
        if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
            lassign [$driver getAvgXY] ok x y
            set y [expr {$y - 2 * 0.27 * $dbu}]
        } elseif {[llength $ranked] == 1 && $driver ne ""} {
            lassign [$driver getAvgXY] ok dx dy
            set x [expr {($x + $dx) / 2}]
            set y [expr {($y + $dy) / 2}]
        }
        # odb's names keep their escapes, so the pins go by object, not name
        set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name eco_split${index}_ -net_name eco_split${index}_net]
        if {$buffer eq ""} {
            error "load slew: no buffer inserted on $name"
        }
        puts [format "load slew: %s, %d loads, worst %.1f ps: %d loads to %s at %.2f %.2f" $name \
            [llength $ranked] [lindex $ranked 0 1] $count [get_full_name $buffer] \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
        lappend buffers [get_full_name $buffer]
        incr index
    }

    # insert_buffer leaves every net on placement estimates, which hid a
    # -19.9 ps band path in run rel13, so the extraction is read again over
    # them and only the new nets keep their estimates
    foreach corner $::corners {
        read_spef -corner $corner $::eco_spef
    }
    return $buffers
}
