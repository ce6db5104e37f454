read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
source flow/dta_slice/setup.tcl
source flow/common/pin_plan.tcl

read_verilog $results/synth.v
link_design dta_slice
read_sdc constraints/dta_slice$::env(GRADE).func.sdc

# outline
# sized from the synthesis with five ways, whose cells, taps and macros take
# 12,796 um2 after the scan swap, or 23,696 um2 at 54%. Two key macros and a
# 32 um gap set 741 rows, since a 24 um gap left the global route 547 tracks
# short at its east mouth. The width is rounded to 2,208 sites, a whole number
# of the top's reserved M7 track periods (0.192 um), so the straps sit between
# reserved tracks in both orientations. The outline is frozen with the RTL.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 119.232 200.07} -core_area {0 0 119.232 200.07}
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set height [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# macro columns, west to east
# a fifth way stands in its own column between the interface region and the
# west key column, key macro at the south and state macros at the north, all
# facing west, so that its lane sits in the interface region.
set channel 15.0
set key_width 16.72
set key_height 84.0
set state_width 8.36
set state_height 33.6
set key_west_x [expr {$width - 3 * $key_width - 2 * $channel}]
set state_x [expr {$key_west_x + $key_width + $channel}]
set key_east_x [expr {$width - $key_width}]
set fifth_x [expr {$key_west_x - $key_width}]

# north macros sit a little below the edge, so that the snap to the pin tracks keeps them inside
# the macros south of the gap are turned over north to south, because most of
# their signal pins lie along the foot of the pin edge (302 of a key macro's
# 534 within 10 um), and that foot must face the gap. Upright, the key and
# state pins of ways 0 and 2 ran up the channels to the gap and overfilled M3.
set top_margin 0.1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    regexp {g_way\\?\[(\d)\\?\]} $name -> way
    set x [lindex [list $key_west_x $key_west_x $key_east_x $key_east_x $fifth_x] $way]
    set y [expr {$way % 2 ? $height - $key_height - $top_margin : 0}]
    set orient [lindex {R180 MY MX R0 MX} $way]
  } elseif {$master eq "fakeregfile_128x64"} {
    regexp {g_way\\?\[(\d)\\?\].*u_state_(low|high)} $name -> way half
    set half [expr {$half eq "high"}]
    set x [lindex [list $state_x $state_x [expr {$state_x + $state_width}] [expr {$state_x + $state_width}] $fifth_x] $way]
    if {$way % 2 || $way == 4} {
      set y [expr {$height - (2 - $half) * $state_height - $top_margin}]
    } else {
      set y [expr {$half * $state_height}]
    }
    set orient [lindex {MX R0 R180 MY R0} $way]
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# the gap between the west key macros holds no rows, because about 1,030 nets
# cross it on M2 and M4. Cells placed there, their rails and the rails' via
# stacks to the M5 straps took the tracks that the crossing needs. The rows
# within 2 um of each end of the gap stay whole, so that rails outside the
# macros' 1 um keep-out join the grid of the key column to those on either side.
set site_width [ord::microns_to_dbu 0.054]
set gap_west [expr {int([ord::microns_to_dbu $key_west_x] / $site_width)}]
set gap_east [expr {int(ceil(double([ord::microns_to_dbu [expr {$key_west_x + $key_width}]]) / $site_width))}]
set row_height [ord::microns_to_dbu 0.27]
set gap_bottom [ord::microns_to_dbu [expr {$key_height + 2.0}]]
set gap_top [ord::microns_to_dbu [expr {$height - $key_height - $top_margin - 2.0}]]
set total_sites [expr {[ord::microns_to_dbu $width] / $site_width}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < $gap_bottom || $y + $row_height > $gap_top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site 0 $y $orient HORIZONTAL $gap_west $site_width
  odb::dbRow_create $block ${name}_east $site [expr {$gap_east * $site_width}] $y $orient HORIZONTAL \
    [expr {$total_sites - $gap_east}] $site_width
}

# taps and macro keep-outs
set halo 1.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# pins on the west edge
# The pins follow the partition's pin plan, so that a new netlist or new
# constraints leave them where the top was built around them. The plan was
# made once by the pin placer under the constraints below (make pin-plan sets
# PIN_PLAN_NEW to run them) and is read back on every other run.
set middle [expr {$height / 2}]
if {[info exists ::env(PIN_PLAN_NEW)]} {
  set clock_y [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
  place_pin -pin_name clk_core -layer M4 -location [list 0 $clock_y]
  set_io_pin_constraint -region left:2-[expr {$middle - 30}] -pin_names [get_ports {ev_valid ev_data* ev_credit}]
  set_io_pin_constraint -region left:[expr {$middle + 30}]-[expr {$height - 2}] \
    -pin_names [get_ports {rpt_valid rpt_data* rpt_credit}]
  set_io_pin_constraint -region left:[expr {$middle - 28}]-[expr {$middle + 28}] \
    -pin_names [get_ports {rst_core_n cfg_* slice_id* st_* scan_*}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
} else {
  read_pin_plan flow/dta_slice/pin_plan.txt
}

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
