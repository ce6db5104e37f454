# the 1.2 GHz grade's own constraints set the period and budgets first
if {![info exists core_period]} {
  set core_period 909
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/dta_slice.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# partition budgets
# every port of the partition is registered right at its pin, so the inside
# needs only a pin buffer and a setup, or a clock-to-output and a pin buffer:
# about 150 ps with derates, plus the 27 ps uncertainty. The spine's late
# share of each interface was measured in flat timing of both levels (run
# record Partition budgets, section Budgets in the constraints, third run,
# on the flow of commit e423867), and each late
# budget is that share plus 30 ps, the tree builder's skew bound, rounded up
# to 5 ps; the scan ports, idle in this mode, take their share rounded up.
# The early budgets are 0, or the measured early share rounded down where it
# is below 0: the scan inputs take -5 ps. The report outputs' early share is
# -18.2 ps, since the report transport registers of the spine are clocked
# after the partition's mean arrival; their early budget stays 0, and the
# spine's hold repair covers the rest (specification, Port budgets).
if {![info exists budget_event_in]} {
  set budget_event_in 380
  set budget_event_credit 270
  set budget_report_out 360
  set budget_report_credit 215
  set budget_control 615
  set budget_statistics 475
  set budget_scan_in 570
  set budget_scan_in_early -5
  set budget_scan_out 625
}

# event link
set_input_delay {*}$outside -max $budget_event_in [get_ports {ev_valid ev_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$outside -max $budget_event_credit [get_ports ev_credit]
set_output_delay {*}$outside -min 0 [get_ports ev_credit]

# report link
set_output_delay {*}$outside -max $budget_report_out [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data*}]
set_input_delay {*}$outside -max $budget_report_credit [get_ports rpt_credit]
set_input_delay {*}$outside -min 0 [get_ports rpt_credit]

# reset, configuration and slice number
set_input_delay {*}$outside -max $budget_control [get_ports {rst_core_n cfg_* slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n cfg_* slice_id*}]

# statistics pulses
set_output_delay {*}$outside -max $budget_statistics [get_ports {st_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_*}]

# scan data, idle in this mode
set_input_delay {*}$outside -max $budget_scan_in [get_ports scan_in*]
set_input_delay {*}$outside -min $budget_scan_in_early [get_ports scan_in*]
set_output_delay {*}$outside -max $budget_scan_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
