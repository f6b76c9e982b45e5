# one corner a session, so that the fast view keeps its own clock-to-output
set vt_list LVT
set corners [list $::env(TILE_VIEW_CORNER)]
source flow/common/platform.tcl
read_db build/dfc_tile/3_place.odb
source flow/common/settings.tcl
read_sdc constraints/dfc_tile_func.sdc

# The clock gates whose ENA is tied high pass only a falling edge in OpenSTA.
# Their ENA pins are left floating in this session, which is not saved, so
# that the model gets the arcs of the registers behind them.
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction==output"]
    if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        disconnect_pin [get_nets -of_objects $enable] $enable
    }
}

# The model would count the clock port's driver into every arc, so the clock
# pin is driven by an ideal edge here.
set_input_transition 0 [get_ports clk]

estimate_parasitics -placement
write_timing_model -library_name dfc_tile_$::env(TILE_VIEW_CORNER) build/dfc_tile/dfc_tile_$::env(TILE_VIEW_CORNER).lib

if {$::env(TILE_VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/dfc_tile/dfc_tile.lef
}
