set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/5_route.odb
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_routing_layers -signal M2-M6 -clock M4-M6

set boundary_sdc build/dfc_tile/boundary_eco.sdc
set boundary_clock_driver 1
source flow/dfc_tile/boundary.tcl
set eco_spef build/dfc_tile/5_route.spef
set eco_scan_ports {scan_en}
set eco_hold_margin 3
set eco_hold_setup_margin 0
set eco_setup_margin 5
set eco_slew_margin 5
set eco_drc build/dfc_tile/5_eco_drc.rpt
set eco_out build/dfc_tile/5_eco.odb
source flow/common/eco.tcl
