read_db $::env(RESULTS_DIR)/pdn.odb
source flow/dta_slice/setup.tcl
source flow/common/place_steps.tcl
read_sdc constraints/dta_slice$::env(GRADE).func.sdc

# a site of padding on each side of every cell spreads the pins, and the
# placer swells cells where its trial routes, with a fifth of every layer held
# back, run over. The first routes left their violations where the lanes of
# ways 0 and 1 crowd channel A beside the top of the state macros.
set_placement_padding -global -left 1 -right 1

# the corners where macro pins face the gap between the key macros
# with the 0.408 um straps away from the channels, the router left its
# violations at the mouths of channel A, beside the corners of the west key
# macros, and at the corners of the fifth way's macros that face the gap, where
# the placer had packed cells up to the pin edges. The placer fills these
# corners to half its density at most. The blockages serve global placement
# alone, since the checks of legal placement take the taps under them for
# misplaced cells.
set block [ord::get_db_block]
set blockages {}
foreach {x1 y1 x2 y2} {55.8 76.0 62.0 90.0  55.8 110.0 62.0 124.0  14.0 78.0 22.3 90.0  33.0 110.0 39.0 122.0} {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setMaxDensity 50
  lappend blockages $blockage
}
set_global_routing_layer_adjustment M2-M5 0.2
global_placement -timing_driven -routability_driven -density 0.6
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

repair_placement
finish_placement
