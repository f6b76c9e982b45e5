# expects the SDC to be read, and setup_uncertainty and hold_uncertainty

# OpenSTA passes only the falling edge through an ICG whose ENA is tied high
# (the conditional arc replaces the default one), so the registers behind it
# go untimed. A combinational generated clock on each such GCLK restores the
# rising edge in the flow. The SDC stays without it because sign-off times
# these gates as they are.
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction==output"]
    if {![llength $driver]} continue
    if {![string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} continue

    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
    set master [lindex [get_property $clock_pin clocks] 0]
    if {$master eq ""} continue
    set name [get_full_name $gate]
    create_generated_clock -name $name -combinational \
        -source [get_property $master sources] \
        [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
}
