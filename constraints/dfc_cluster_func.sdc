source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode
# test_mode selects core_clk at the clock mux and releases the synchronized reset.
set_case_analysis 0 [get_ports test_mode]
# scan_en holds every scan flop and clock gate in capture.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

set outside [at_mean_arrival core_clk]

# link ports
set link_inputs [get_ports {link_in0_valid link_in0_data[*] link_in1_valid link_in1_data[*] link_out0_credit link_out1_credit}]
set link_outputs [get_ports {link_out0_valid link_out0_data[*] link_out1_valid link_out1_data[*] link_in0_credit link_in1_credit}]
set_input_delay {*}$outside -max 445 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 445 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# cluster_id and test ports
# cluster_id is quasi-static, but it is registered once inside, so it keeps the link budget.
set static_inputs [get_ports {cluster_id[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 445 $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n
# rst_n is asynchronous and enters only the first stage of dfc_reset_sync. Bound the wire
# to the link budget inside the cluster instead of timing it against core_clk, so that the
# cluster and the router ports leave reset within the cycles the interface allows.
# The zero input delay only keeps check_setup from listing the port. The maximum delay
# below replaces its setup check.
# It is given at the clock's edge, not at the mean arrival, because the
# reference pin's latency would otherwise count into the bound.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs metastability, and an asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
