# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/dta_slice.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# every port of the partition is registered right at its pin, so the inside needs
# only a pin buffer and a setup, or a clock-to-output and a pin buffer: about 150 ps
# with derates, plus the 27 ps uncertainty. The spine gets the remaining 600 ps
# (66% of the period) for the wire between its transport or landing register and
# the pin. The early budget is 0, the worst case for hold on either side.
set partition_budget 600

# event link
set_input_delay {*}$outside -max $partition_budget [get_ports {ev_valid ev_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$outside -max $partition_budget [get_ports ev_credit]
set_output_delay {*}$outside -min 0 [get_ports ev_credit]

# report link
set_output_delay {*}$outside -max $partition_budget [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data*}]
set_input_delay {*}$outside -max $partition_budget [get_ports rpt_credit]
set_input_delay {*}$outside -min 0 [get_ports rpt_credit]

# reset, configuration and slice number
set_input_delay {*}$outside -max $partition_budget [get_ports {rst_core_n cfg_* slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n cfg_* slice_id*}]

# statistics pulses
set_output_delay {*}$outside -max $partition_budget [get_ports {st_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_*}]

# scan data, idle in this mode
set_input_delay {*}$outside -max $partition_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $partition_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
