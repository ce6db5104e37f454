read_db $::env(RESULTS_DIR)/clock.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta_slice/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/dta_slice.func.sdc

# global route
# the partition routes on M2 to M5 and keeps M1 for the cells and rails. About
# 1,030 nets cross the 32 um gap between the key macros on M2 and M4 alone, so
# no capacity is held back: the stock 0.25 leaves 798 tracks there.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.0
global_route -congestion_report_file $results/congestion.rpt -verbose

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_hold 4
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# detailed route
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# antennas
# the kit gives no antenna rules, so the check is kept to show that it runs
check_antennas -report_file $results/antenna.rpt

source flow/common/fill.tcl

report_design_area
write_db $results/route.odb
write_def $results/route.def
