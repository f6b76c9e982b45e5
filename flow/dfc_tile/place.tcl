set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl
read_db build/dfc_tile/2_floorplan.odb
source flow/common/settings.tcl
set boundary_sdc build/dfc_tile/boundary_place.sdc
set boundary_clock_driver 1
source flow/dfc_tile/boundary.tcl
source flow/common/read_constraints.tcl
set setup_uncertainty 35
set hold_uncertainty 8
source flow/common/constant_gates.tcl

# global placement
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -routability_driven -density 0.66 -pad_left 1 -pad_right 1
write_db build/dfc_tile/3_1_global.odb

# scan chains
set scan_first_chain 0
set scan_chain_count 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first {}
set scan_chain_file build/dfc_tile/scan_chains.txt
source flow/common/scan_stitch.tcl
write_db build/dfc_tile/3_2_scan.odb

# electrical repair
# Case analysis makes scan_en a constant, and repair skips constant nets. It is
# released while the ports and nets are buffered, so that its fanout of every
# scan flop and clock gate gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
write_db build/dfc_tile/3_3_repair.odb

# detailed placement
detailed_placement
optimize_mirroring
global_connect
write_db build/dfc_tile/3_place.odb
source flow/common/check_placed.tcl

# reports, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
