# times in ps, loads in fF

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode holds the flops in scan and out of reset
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
# The output load is the cluster's budget (constraints/dfc_tile_boundary.tcl).
# Sign-off needs a driving cell on every input, and OpenSTA then ignores an
# input transition, so the flow and the views put the input transition
# budgets in place of this driving cell on the data inputs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 45 [all_outputs]

# port budgets
# The shift budgets are those of the functional mode, so the tile pins need no
# second set of cluster wiring limits.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay {*}$outside -max 741 $data_inputs
set_input_delay {*}$outside -min -24 $data_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min -22 [all_outputs]
