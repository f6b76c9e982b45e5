# times in ps, loads in fF

create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets
# Every port is registered within 150 ps of its pin, so the cluster gets the
# rest of the period less the setup uncertainty (1111 - 150 - 35 = 926 ps).
# tok_out_credit reaches the send decision unregistered and is held to the
# same 150 ps by this budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay {*}$outside -max 926 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 926 [all_outputs]

# a false path from a port the tile does not have
set_false_path -from [get_ports tok_in_ready]
set_output_delay {*}$outside -min 0 [all_outputs]
