read_db $::env(RESULTS_DIR)/clock.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/dta.func.sdc
read_sdc constraints/dta.func_scan.sdc

# global route
# the top routes on M2 to M7, where every third M7 track is held by the
# floorplan's obstructions, and keeps M8 and M9 for the mesh. No capacity is
# held back: with 0.15 the trial routes ran over at the partitions' report
# pins by 40 gcell edges, and the detailed route of that same layout closed.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.0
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
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# antennas
# the kit gives no antenna rules, so the check is kept to show that it runs
check_antennas -report_file $results/antenna.rpt

source flow/common/fill.tcl

report_design_area
write_db $results/route.odb
write_def $results/route.def
