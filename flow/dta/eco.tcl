read_db $::env(RESULTS_DIR)/route.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
source flow/common/eco_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta.func.sdc
read_sdc constraints/dta.func_scan.sdc
set_routing_layers -signal M2-M7 -clock M2-M7

start_eco

# the route stage kept its hold margin, so the ECO takes only the misses
# that extraction shows
repair_hold -0.5

finish_eco M7 1
