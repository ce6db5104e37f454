read_db $::env(RESULTS_DIR)/clock.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
source flow/common/route_steps.tcl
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

repair_global_routes

# detailed route
route_details $results/route_drc.rpt M7

finish_routing
