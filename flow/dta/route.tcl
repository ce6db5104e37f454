read_db $::env(RESULTS_DIR)/clock.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
source flow/common/route_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta$::env(GRADE).func.sdc
read_sdc constraints/dta.func_scan.sdc
read_layout_margins

# wire estimates from the extraction rules
# on the platform's layer values alone, the global routes' estimate put the
# partitions' transport registers 40 to 60 ps later than extraction did (the
# spine branch's leaf nets), so that hold repair found 1,732 endpoints, worst
# -53.3 ps, where the routed layout had about a tenth of that, and the top's
# hold cells came to 8.5% of its cell area. With the rules the same global
# routes read 163 endpoints, worst -6.4 ps (the flow of commit c95067e).
set_extraction_rules_file $platform/rcx_patterns.rules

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
