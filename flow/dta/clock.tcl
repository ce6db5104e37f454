read_db $::env(RESULTS_DIR)/stitch.odb
source flow/dta/setup.tcl
read_sdc constraints/dta.func.sdc

set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set db [ord::get_db]
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]

# partition clock pins come off the net, to be fed by the H-tree
set partitions {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "dta_slice"} {
    lappend partitions $iterm
  }
}
foreach iterm $partitions {
  $iterm disconnect
}
puts "partition clock pins: [llength $partitions]"

# spine branch
# the tree builder clocks the spine's registers, clock gates and report queue
# macros from the port, and its root is moved under the H-tree below
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_ARGS)
set spine_roots [$port_net getITerms]

# H-tree geometry
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centre_x [expr {$width / 2}]
set centre_y [expr {$height / 2}]
set slice_width [ord::dbu_to_microns [[$db findMaster dta_slice] getWidth]]
set spine_west $slice_width
set spine_east [expr {$width - $slice_width}]
set leg_inset 3.0
set tap_heights {}
foreach iterm $partitions {
  set box [$iterm getBBox]
  lappend tap_heights [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tap_south [tcl::mathfunc::min {*}$tap_heights]
set tap_north [tcl::mathfunc::max {*}$tap_heights]
if {abs(($tap_south + $tap_north) / 2 - $centre_y) > 0.3} {
  error "partition clock pins at $tap_south and $tap_north um are not mirrored about the die centre"
}

# buffers of the tree
# every buffer is centred on its point and fixed, and points are mirrored
# about the spine centre and the die centre
set tree_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
proc tree_buffer {name x y} {
  global block tree_buffer row_height site_width
  set inst [odb::dbInst_create $block $tree_buffer $name]
  set left [expr {round(([ord::microns_to_dbu $x] - [$tree_buffer getWidth] / 2.0) / $site_width) * $site_width}]
  set row [expr {int([ord::microns_to_dbu $y] / $row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $left [expr {$row * $row_height}]
  $inst setPlacementStatus FIRM
  return $inst
}
proc tree_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set root [tree_buffer clock_root $centre_x 1.0]
set trunk [tree_buffer clock_trunk $centre_x [expr {$centre_y / 2}]]
set centre [tree_buffer clock_centre $centre_x $centre_y]
set bar_west [tree_buffer clock_bar_west [expr {$spine_west + $leg_inset}] $centre_y]
set bar_east [tree_buffer clock_bar_east [expr {$spine_east - $leg_inset}] $centre_y]
foreach side {west east} x [list [expr {$spine_west + $leg_inset}] [expr {$spine_east - $leg_inset}]] {
  set tap(${side}_south) [tree_buffer clock_tap_${side}_south $x $tap_south]
  set tap(${side}_north) [tree_buffer clock_tap_${side}_north $x $tap_north]
}

# nets of the tree
[$root findITerm A] connect $port_net
foreach iterm $spine_roots {
  $iterm disconnect
}
tree_net clock_trunk_south $root [list [$trunk findITerm A]]
tree_net clock_trunk_north $trunk [list [$centre findITerm A]]
tree_net clock_bar $centre [list [$bar_west findITerm A] [$bar_east findITerm A]]
tree_net clock_leg_west $bar_west [list [$tap(west_south) findITerm A] [$tap(west_north) findITerm A]]
tree_net clock_leg_east $bar_east [list [$tap(east_south) findITerm A] [$tap(east_north) findITerm A]]
foreach iterm $partitions {
  set box [$iterm getBBox]
  set side [expr {[$box xMin] < [ord::microns_to_dbu $centre_x] ? "west" : "east"}]
  set level [expr {[$box yMin] < [ord::microns_to_dbu $centre_y] ? "south" : "north"}]
  tree_net clock_[[$iterm getInst] getName] $tap(${side}_$level) [list $iterm]
}

# the spine branch leaves the trunk at the clock pin, where the tree builder
# took its source, so its own latency counts from there
set branch [tree_buffer clock_spine_root $centre_x 1.6]
[$branch findITerm A] connect $port_net
set spine_net [tree_net clock_spine $branch $spine_roots]
detailed_placement

# timing of the tree
set ::clock_tree_built 1
read_sdc constraints/dta.func.sdc
read_sdc constraints/dta.func_scan.sdc
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}
set tap_pins [lmap iterm $partitions {get_pins [[$iterm getInst] getName]/clk_core}]
set tap_arrivals [lmap pin $tap_pins {get_property $pin arrival_max_rise}]
puts "tap arrivals (late): [join [lmap value $tap_arrivals {format %.1f $value}] {, }] ps"
puts "tap spread: [format %.1f [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]] ps"

# partition latency from its timing view, midway between its early and late
# tree, at the sharpest clock edge that the view tabulates
set view [open build/dta_slice/dta_slice.lib]
set text [read $view]
close $view
set latency {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
  if {![regexp $pattern $text -> value]} {
    error "the partition view gives no $type"
  }
  lappend latency $value
}
set target [expr {[mean_arrival $tap_pins] + [tcl::mathop::+ {*}$latency] / 2}]
puts "partition registers: [format %.1f $target] ps on average"

# spine balance
# delay buffers go between the branch and the spine's tree until the spine's
# mean register arrival is within half a buffer of the partitions'
set spine [mean_clock_arrival clk_core]
puts "spine registers: [format %.1f $spine] ps on average before balance"
if {$spine > $target} {
  puts "the spine's tree alone is later than the partitions' registers"
}
set delay_cell [$db findMaster BUFx4_ASAP7_75t_L]
set step 20.0
set added 0
while {$target - $spine > $step / 2} {
  set before $spine
  set delay [odb::dbInst_create $block $delay_cell clock_spine_delay$added]
  lassign [$branch getLocation] x y
  $delay setLocation $x [expr {$y + $row_height}]
  $delay setPlacementStatus PLACED
  set loads {}
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$delay findITerm A] connect $spine_net
  set spine_net [tree_net clock_spine_delayed$added $delay $loads]
  incr added
  detailed_placement
  estimate_parasitics -placement
  set spine [mean_clock_arrival clk_core]
  set step [expr {max($spine - $before, 1.0)}]
}
puts "spine registers: [format %.1f $spine] ps on average after $added delay buffers"

# setup and hold repair
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_hold 4
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency -clock clk_core
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/clock.odb
write_def $results/clock.def
