set db [odb::dbDatabase_create]
odb::read_db $db build/dfc_tile/2_floorplan.odb
set block [[$db getChip] getBlock]

set first [lindex [[lindex [[$block findBTerm cfg_valid] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm cfg_kind] getBPins] 0] getBoxes] 0]
set shift [expr {[$second xMin] - [$first xMin]}]
foreach bterm {cfg_valid cfg_kind} sign {1 -1} {
    foreach bpin [[$block findBTerm $bterm] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set xmin [expr {[$box xMin] + $sign * $shift}]
            set xmax [expr {[$box xMax] + $sign * $shift}]
            set ymin [$box yMin]
            set ymax [$box yMax]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $xmin $ymin $xmax $ymax
        }
    }
}
odb::write_db $db build/tests/tile/pins_swapped.odb
puts "case ready"
