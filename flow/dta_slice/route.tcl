read_db $::env(RESULTS_DIR)/clock.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta_slice/setup.tcl
source flow/common/route_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta_slice.func.sdc

# global route
# the partition routes on M2 to M5 and keeps M1 for the cells and rails. About
# 1,030 nets cross the 32 um gap between the key macros on M2 and M4 alone, so
# no capacity is held back: the stock 0.25 leaves 798 tracks there.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.0
global_route -congestion_report_file $results/congestion.rpt -verbose

repair_global_routes

# detailed route
route_details $results/route_drc.rpt M5

finish_routing
