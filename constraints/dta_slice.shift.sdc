# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/dta_slice.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# every port at 40% of the shift period
set data_inputs [get_ports {ev_valid ev_data* rpt_credit rst_core_n cfg_* slice_id* scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
