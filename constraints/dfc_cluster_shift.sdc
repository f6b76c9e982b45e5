source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode selects scan_clk at the clock mux and holds the internal reset inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# core_clk is stopped in shift mode.
set_case_analysis 0 [get_ports core_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

set outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# link ports and cluster_id
set other_inputs [get_ports {link_in0_valid link_in0_data[*] link_in1_valid link_in1_data[*] link_out0_credit link_out1_credit cluster_id[*]}]
set other_outputs [get_ports {link_out0_valid link_out0_data[*] link_out1_valid link_out1_data[*] link_in0_credit link_in1_credit}]
set_input_delay {*}$outside -max 2500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# rst_n
# The synchronizer keeps sampling rst_n in shift although test_mode holds the reset
# inactive. The same bound as in func keeps its first stage from an untimed input.
# The zero input delay only keeps check_setup from listing the port. The maximum delay
# below replaces its setup check.
# It is given at the clock's edge, not at the mean arrival, because the
# reference pin's latency would otherwise count into the bound.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs metastability, and an asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
