set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/2_1_floorplan.odb
source flow/common/settings.tcl

# pin order, west to east on the south edge
set pin_order {clk rst_n scan_en}
foreach bus {scan_in scan_out} {
    for {set bit 3} {$bit >= 0} {incr bit -1} { lappend pin_order "$bus\[$bit\]" }
}
lappend pin_order cfg_valid cfg_kind
for {set bit 4} {$bit >= 0} {incr bit -1} { lappend pin_order "cfg_index\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend pin_order "cfg_data\[$bit\]" }
lappend pin_order tok_in_valid
for {set bit 47} {$bit >= 0} {incr bit -1} { lappend pin_order "tok_in_data\[$bit\]" }
lappend pin_order tok_out_credit tok_out_valid
for {set bit 47} {$bit >= 0} {incr bit -1} { lappend pin_order "tok_out_data\[$bit\]" }

set block [ord::get_db_block]
if {[llength $pin_order] != [llength [$block getBTerms]]} {
    error "pin list has [llength $pin_order] names, the design [llength [$block getBTerms]] ports"
}

# Pins sit on M5 tracks (48 nm) at a pitch of 9 tracks, centred on the edge.
# The pitch leaves room for a via to M4 and M6 beside each pin.
set track 0.048
set track_offset 0.012
set pitch [expr {9 * $track}]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set span [expr {$pitch * ([llength $pin_order] - 1)}]
set first_track [expr {round(($die_width - $span) / 2 / $track)}]
set x [expr {$track_offset + $first_track * $track}]

foreach name $pin_order {
    place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

write_db build/dfc_tile/2_2_pins.odb
