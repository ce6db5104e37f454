# both clocks at the shift rate
# the tester runs both clocks from one source during shift, so the scan links
# between them are timed as one clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/dta.common.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# every port at 40% of the shift period
set core_inputs [get_ports {ev*_valid ev*_data* rpt_ready scan_in*}]
set core_outputs [get_ports {ev*_ready rpt_valid rpt_data* scan_out*}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# register port crossing
# The functional crossing paths end on D pins, which take no data while
# scan_en is high, and the two trees are not balanced with each other during
# shift. They keep the functional mode's bounds and take no hold check here.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_cells u_reg_core.u_request_sync.meta*]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells u_reg_core.u_request_sync.meta*]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_reg_port.u_ack_sync.meta*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_reg_port.u_ack_sync.meta*]
set_max_delay 5000 -ignore_clock_latency -from [get_cells u_reg_port.bundle_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_reg_port.bundle_*] -to [get_clocks clk_core]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_reg_port.reg_rdata*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_reg_port.reg_rdata*]
