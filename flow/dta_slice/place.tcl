read_db $::env(RESULTS_DIR)/pdn.odb
source flow/dta_slice/setup.tcl
source flow/common/place_steps.tcl
read_sdc constraints/dta_slice.func.sdc

# a site of padding on each side of every cell spreads the pins, and the
# placer swells cells where its trial routes, with a fifth of every layer held
# back, run over. The first routes left their violations where the lanes of
# ways 0 and 1 crowd channel A beside the top of the state macros.
set_placement_padding -global -left 1 -right 1
set_global_routing_layer_adjustment M2-M5 0.2
global_placement -timing_driven -routability_driven -density 0.6

repair_placement
finish_placement
