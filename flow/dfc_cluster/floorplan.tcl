set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl

read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

read_verilog build/dfc_cluster/1_synth.v
link_design dfc_cluster
source flow/common/settings.tcl

set scan_enable_port scan_en
source flow/common/scan_swap.tcl

read_sdc constraints/dfc_cluster_func.sdc

# sizes
# Tile pitches are multiples of the top strap pitch, so the M7, M8 and M9 straps cross
# every tile at the same place. 8.64 um is a multiple of the row, site and track
# pitches, and the 1.728 um margin keeps the tile pins on the cluster's M5 tracks.
set strap_pitch 8.64
set channel_min 3.0
set channel_max 12.0
set margin_x 1.728
set margin_y 1.08

set dbu [$block getDbUnitsPerMicron]
set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

set pitch_x [expr {$strap_pitch * ceil(($tile_width + $channel_min) / $strap_pitch)}]
set pitch_y [expr {$strap_pitch * ceil(($tile_height + $channel_min) / $strap_pitch)}]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
if {$channel_x > $channel_max || $channel_y > $channel_max} {
    error "channels $channel_x x $channel_y um exceed $channel_max um"
}

# band
# The band holds all of the cluster's own cells at a low utilization, because the
# crossbar is limited by wiring. About 500 token wires cross the middle of the band,
# which takes about 25 um at some 20 usable horizontal tracks per um on M2, M4 and M6.
set band_utilization 0.20
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_width [expr {2 * $margin_x + 4 * $pitch_x - $channel_x}]
set band_height [expr {$cell_area / ($band_utilization * ($die_width - 2 * $margin_x))}]
set near_y [expr {0.54 * ceil(($margin_y + $band_height) / 0.54)}]
set band_height [expr {$near_y - $margin_y}]
set die_height [expr {$near_y + 2 * $pitch_y - $channel_y + $margin_y}]
set aspect [expr {$die_width / $die_height}]

puts [format "tile %.2f x %.2f um, pitch %.2f x %.2f um, channels %.2f x %.2f um" \
    $tile_width $tile_height $pitch_x $pitch_y $channel_x $channel_y]
puts [format "cluster cells %.1f um2, band %.2f um, die %.3f x %.3f um, aspect %.3f" \
    $cell_area $band_height $die_width $die_height $aspect]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# tiles
for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    place_inst -name u_tile$index \
        -origin [list [expr {$margin_x + $column * $pitch_x}] [expr {$near_y + $row * $pitch_y}]] \
        -orientation R0 -status FIRM
}

# Keep rows 1 um clear of the tiles so that the tile pins on the south edge stay reachable.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# channel blockages
# Without them the placer pulls the far row's crossbar port registers into the row
# channel beside their tile pins, so the register-to-register paths inside the band
# cross the near tile. Soft blockages keep the band logic in the band and still leave
# the channels to repair buffers.
set core [$block getCoreArea]
set near_top [expr {$near_y + $tile_height}]
set far_y [expr {$near_y + $pitch_y}]
create_blockage -soft -region [list [expr {double([$core xMin]) / $dbu}] $near_top [expr {double([$core xMax]) / $dbu}] $far_y]
for {set column 0} {$column < 3} {incr column} {
    set channel_west [expr {$margin_x + $column * $pitch_x + $tile_width}]
    create_blockage -soft -region [list $channel_west $near_y [expr {$channel_west + $channel_x}] [expr {double([$core yMax]) / $dbu}]]
}

# pins
# The router abutting on the south edge fixes this order from west to east.
set pin_order {}
foreach bus {link_in0_data link_out0_data} valid {link_in0_valid link_out0_valid} credit {link_in0_credit link_out0_credit} {
    for {set bit 0} {$bit < 48} {incr bit} { lappend pin_order "$bus\[$bit\]" }
    lappend pin_order $valid $credit
}
for {set bit 0} {$bit < 18} {incr bit} { lappend pin_order "scan_in\[$bit\]" }
for {set bit 0} {$bit < 18} {incr bit} { lappend pin_order "scan_out\[$bit\]" }
for {set bit 0} {$bit < 6} {incr bit} { lappend pin_order "cluster_id\[$bit\]" }
lappend pin_order test_mode scan_en rst_n core_clk scan_clk
for {set bit 18} {$bit < 36} {incr bit} { lappend pin_order "scan_in\[$bit\]" }
for {set bit 18} {$bit < 36} {incr bit} { lappend pin_order "scan_out\[$bit\]" }
foreach bus {link_out1_data link_in1_data} valid {link_out1_valid link_in1_valid} credit {link_out1_credit link_in1_credit} {
    lappend pin_order $credit $valid
    for {set bit 0} {$bit < 48} {incr bit} { lappend pin_order "$bus\[$bit\]" }
}
if {[llength $pin_order] != [llength [$block getBTerms]]} {
    error "pin order holds [llength $pin_order] pins, the netlist [llength [$block getBTerms]]"
}

# Pins are spread evenly over the band on M5 tracks (0.048 um pitch, 0.012 um offset).
set pin_tracks [expr {int(floor(($die_width - 2 * $margin_x) / 0.048 / [llength $pin_order]))}]
set pin_step [expr {$pin_tracks * 0.048}]
set first_track [expr {int(ceil(($die_width - $pin_step * ([llength $pin_order] - 1)) / 2 / 0.048))}]
set pin_x [expr {0.012 + $first_track * 0.048}]
foreach name $pin_order {
    place_pin -pin_name $name -layer M5 -location [list $pin_x 0.25] -pin_size {0.024 0.5}
    set pin_x [expr {$pin_x + $pin_step}]
}

report_design_area
write_db build/dfc_cluster/2_1_floorplan.odb
