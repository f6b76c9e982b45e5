# u_tile1 moved 20 um east, u_tile5 mirrored, rst_n and core_clk swapped
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tile [$block findInst u_tile1]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 20 * $dbu}] $y

set mirrored [$block findInst u_tile5]
$mirrored setPlacementStatus PLACED
$mirrored setOrient MX

set first [lindex [[$block findBTerm rst_n] getBPins] 0]
set second [lindex [[$block findBTerm core_clk] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $first_layer {*}$second_rect
odb::dbBox_create $second $first_layer {*}$first_rect
