read_db build/dfc_cluster/3_3_place.odb

set block [ord::get_db_block]
set file [open build/dfc_cluster/3_place_cells.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind logic
    if {[$master isBlock]} {
        set kind tile
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match *BUF* [$master getName]]} {
        set kind buffer
    }
    set box [$inst getBBox]
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# M7 straps
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                puts $file "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $file
