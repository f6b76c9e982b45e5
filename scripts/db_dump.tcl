# usage: DUMP_DB=stage.odb DUMP_DIR=out openroad -no_init -exit -threads 1 scripts/db_dump.tcl

set db_file $::env(DUMP_DB)
set out_dir $::env(DUMP_DIR)
file mkdir $out_dir

read_db $db_file
set block [ord::get_db_block]

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc write_sorted {path lines} {
    set channel [open $path w]
    foreach line [lsort $lines] {
        puts $channel $line
    }
    close $channel
}

# def
# write_def puts no date in the file, so nothing is stripped. The odb files
# themselves cannot be compared, because they keep the clone's path from the
# synthesized netlist's src attributes.
write_def $out_dir/design.def

# instances
set lines {}
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    lappend lines [list [$inst getName] [[$inst getMaster] getName] \
        [lindex $location 0] [lindex $location 1] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getSourceType] [$inst isDoNotTouch]]
}
write_sorted $out_dir/insts.txt $lines

# connectivity
set lines {}
foreach net [$block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms "PIN/[$bterm getName]"
    }
    lappend lines [list [$net getName] [$net getSigType] [$net getWireType] \
        [$net isSpecial] [$net isDoNotTouch] {*}[lsort $terms]]
}
write_sorted $out_dir/nets.txt $lines

# route guides
set lines {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set via_layer [$guide getViaLayer]
        set via_name [expr {$via_layer eq "NULL" || $via_layer eq "" ? "-" : [$via_layer getName]}]
        lappend lines [list [$net getName] [[$guide getLayer] getName] {*}[box_text [$guide getBox]] \
            $via_name [$guide isJumper] [$guide isConnectedToTerm] [$guide isCongested]]
    }
}
write_sorted $out_dir/guides.txt $lines

# pin access
# Only the preferred access point of each pin is kept, and without its access
# types, which the Tcl interface returns as pointers.
set lines {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        foreach point [$iterm getPrefAccessPoints] {
            set xy [$point getPoint]
            lappend lines [list [$inst getName]/[[$iterm getMTerm] getName] \
                [[$point getLayer] getName] {*}$xy]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach point [$bpin getAccessPoints] {
            set xy [$point getPoint]
            lappend lines [list PIN/[$bterm getName] [[$point getLayer] getName] \
                {*}$xy]
        }
    }
}
write_sorted $out_dir/access.txt $lines

# grid and layers
set channel [open $out_dir/block.txt w]
puts $channel "die [box_text [$block getDieArea]]"
puts $channel "core [box_text [$block getCoreArea]]"
puts $channel "routing_layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer]"
puts $channel "clock_layers [$block getMinLayerForClock] [$block getMaxLayerForClock]"
set grid [$block getGCellGrid]
if {$grid ne "NULL" && $grid ne ""} {
    puts $channel "gcell_x [$grid getGridX]"
    puts $channel "gcell_y [$grid getGridY]"
}
puts $channel "insts [llength [$block getInsts]] nets [llength [$block getNets]] bterms [llength [$block getBTerms]]"
close $channel
