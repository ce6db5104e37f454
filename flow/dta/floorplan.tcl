read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
read_lef build/dta_slice$::env(GRADE)/dta_slice.lef
source flow/dta/setup.tcl
source flow/common/pin_plan.tcl

read_verilog $results/synth.v
link_design dta
read_sdc constraints/dta$::env(GRADE).func.sdc

# outline
# two slices side by side with the spine between them, and two such rows with a
# channel between them. The spine takes 992 sites (53.568 um), a whole number of
# reserved M7 track periods, so that every slice origin keeps its straps between
# reserved tracks. The north slices start on a multiple of 8 rows (2.16 um, 45
# M4 pitches), so their pins stay on the top's M4 tracks and their rows keep
# the top's row flip. With 741 slice rows that takes a channel of 43 rows
# (11.61 um).
set slice [[ord::get_db] findMaster dta_slice]
set slice_sites [expr {[$slice getWidth] / [ord::microns_to_dbu 0.054]}]
set slice_rows [expr {[$slice getHeight] / [ord::microns_to_dbu 0.27]}]
set spine_sites 992
set channel_rows [expr {(8 - $slice_rows % 8) % 8 + 40}]
set width [expr {(2 * $slice_sites + $spine_sites) * 0.054}]
set height [expr {(2 * $slice_rows + $channel_rows) * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set height [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set spine_west $slice_width
set spine_east [expr {$width - $slice_width}]
set middle [expr {$width / 2}]

# slices face the spine: 0 south-west, 1 south-east, 2 north-west, 3 north-east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dta_slice"} {
    continue
  }
  regexp {u_slice(\d)} [$inst getName] -> index
  set x [expr {$index % 2 ? $spine_east : 0}]
  set y [expr {$index < 2 ? 0 : $height - $slice_height}]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# report queue banks back to back at the north end
set bank_width 8.36
set bank_height 28.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
  set x [expr {$bank < 2 ? $middle - $bank_width : $middle}]
  set y [expr {$height - 10.0 - ($bank % 2 + 1) * ($bank_height + 0.5)}]
  set orient [expr {$bank < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# the rows of the channel between the south and north slices are cut back to
# the spine, because the slices' mid-edge pins drew spine logic out into them.
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= [ord::microns_to_dbu $slice_height] && $y < [ord::microns_to_dbu [expr {$height - $slice_height}]]} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [ord::microns_to_dbu $spine_west] $y $orient HORIZONTAL \
      $spine_sites [$site getWidth]
  }
}

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x 1.0 -halo_width_y 1.0

# reserved M7 tracks
# every third M7 track over the whole outline belongs to the through-buses of
# the traffic manager. Those at 0.016 um past a multiple of 0.192 um are held.
set m7 [[ord::get_db_tech] findLayer M7]
set track_width [ord::microns_to_dbu 0.032]
set die_height [ord::microns_to_dbu $height]
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {($x - [ord::microns_to_dbu 0.016]) % [ord::microns_to_dbu 0.192] == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $track_width / 2}] 0 [expr {$x + $track_width / 2}] $die_height
  }
}

# pins on the south and north edges, within the spine
# the partitions reach both edges, so all pins stand in the spine, on M5 and on
# the free M7 tracks, two tracks apart. The stretches of the spine's M5 straps,
# pairs 0.312 um wide that the power grid centres 0.672 um past every 2.112 um,
# are closed to pins with 0.09 um to spare, and the pin placer keeps off the
# reserved M7 tracks.
# the 1.2 GHz grade keeps release 1.2's pins, from the plan that make
# pin-plan-1200 writes from that release's top
set plan flow/dta/pin_plan$::env(GRADE).txt
if {[file exists $plan]} {
  read_pin_plan $plan
} else {
  set clock_x [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
  place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0]
  set exclusions {}
  for {set strap [expr {0.672 + 2.112 * ceil(($spine_west - 0.672) / 2.112 - 1)}]} {$strap < $spine_east} \
      {set strap [expr {$strap + 2.112}]} {
    set span [format %.3f-%.3f [expr {$strap - 0.15}] [expr {$strap + 0.342}]]
    lappend exclusions -exclude bottom:$span -exclude top:$span
  }
  set_io_pin_constraint -region bottom:[expr {$spine_west + 0.5}]-[expr {$spine_east - 0.5}] \
    -pin_names [get_ports {rst_core_n ev*}]
  set_io_pin_constraint -region top:[expr {$spine_west + 0.5}]-[expr {$spine_east - 0.5}] \
    -pin_names [get_ports {rpt_* clk_reg rst_reg_n reg_* scan_*}]
  place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$exclusions
}

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
