read_db $::env(RESULTS_DIR)/route.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta_slice/setup.tcl
source flow/common/eco_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta_slice$::env(GRADE).func.sdc
set_routing_layers -signal M2-M5 -clock M2-M5

start_eco

# hold into the state macros read 0.4 ps short at sign-off's fast corner
# with no margin here, since their views are typical only
repair_hold 3

finish_eco M5
