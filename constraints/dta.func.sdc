# the 1.2 GHz grade's own constraints set these first
if {![info exists core_period]} {
  set core_period 909
  set budget_scan_in 318
  set budget_scan_out 364
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/dta.common.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# event inputs
# each ready returns to its own distant pipeline, so it carries the link's budget.
set_input_delay {*}$core_outside -max 410 [get_ports {ev*_valid ev*_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ev*_valid ev*_data*}]
set_output_delay {*}$core_outside -max 410 [get_ports ev*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ev*_ready]

# report output
set_output_delay {*}$core_outside -max 455 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_valid rpt_data*}]
set_input_delay {*}$core_outside -max 455 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]

# scan data, idle in this mode
# the scan inputs run from the north edge to the partitions' first chain
# registers, about 240 ps of spine wire and buffers to the farthest copy. With
# 364 ps here (40% of the period) flat timing of both levels read the spine's
# share at the partition pins as 602.8 ps against their 600 ps budget, and
# missed setup by 6.5 ps, so the idle inputs take 35% of the period.
set_input_delay {*}$core_outside -max $budget_scan_in [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $budget_scan_out [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# register port
set_input_delay {*}$reg_outside -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# register port crossing
# the request and the acknowledge enter two-flop synchronizers, bounded at one
# core period in place of a clock relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_cells u_reg_core.u_request_sync.meta*]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells u_reg_core.u_request_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_reg_port.u_ack_sync.meta*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_reg_port.u_ack_sync.meta*]

# the core captures the registered bundle only after the synchronized request,
# which leaves a clk_reg period after the bundle, and the port loads the read
# data only after the synchronized acknowledge. Both are bounded at half a
# clk_reg period.
set_max_delay 5000 -ignore_clock_latency -from [get_cells u_reg_port.bundle_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_reg_port.bundle_*] -to [get_clocks clk_core]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_reg_port.reg_rdata*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_reg_port.reg_rdata*]
