read_db $::env(RESULTS_DIR)/stitch.odb
source flow/dta/setup.tcl
read_sdc constraints/dta$::env(GRADE).func.sdc

set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set db [ord::get_db]
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]

# spine branches
# the transport and landing registers that serve one partition hang on a
# branch taken at that partition's tap, and the central logic on one taken at
# the die centre, so that a path across a partition boundary shares the trunk,
# bar and leg with its partner register and only the two branches below the
# tap differ
set branches {0 1 2 3 centre}
set sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
    $iterm disconnect
    continue
  }
  dict lappend sinks [clock_branch [$inst getName]] $iterm
}
foreach branch $branches {
  puts "branch $branch: [llength [dict get $sinks $branch]] clock pins"
}

# H-tree
source flow/dta/htree.tcl

# branch buffers
# a partition's branch leaves its leg beside the tap, and the central branch
# leaves the bar beside the centre buffer, one row below the tree's own buffer,
# where the legalizer may move it
set branch_points {}
dict for {name place} $htree_partitions {
  set side [lindex [split $place _] 0]
  dict set branch_points [string range $name end end] [list [dict get $htree_taps $place] [dict get $htree_legs $side]]
}
dict set branch_points centre [list $htree_centre $htree_bar]
set branch_buffers {}
set roots {}
foreach branch $branches {
  lassign [dict get $branch_points $branch] beside feed
  set box [$beside getBBox]
  set buffer [tree_buffer clock_branch_$branch [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[$box yMin] - $row_height / 2}]] PLACED]
  [$buffer findITerm A] connect $feed
  dict set roots $branch [tree_net clock_spine_$branch $buffer {}]
  dict set branch_buffers $branch $buffer
}

# branch trees
# the tree builder starts from the clock port, so while it builds one branch
# the port is moved to that branch's buffer and drives the branch's clock
# pins alone; the tree's roots then go over to the branch buffer's net, and
# the port returns to its place on the south edge
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
[$htree_root findITerm A] disconnect
foreach branch $branches {
  set box [[dict get $branch_buffers $branch] getBBox]
  place_pin -pin_name clk_core -layer M5 -location [list \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMin]]]
  foreach iterm [dict get $sinks $branch] {
    $iterm connect $port_net
  }
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_ARGS)
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect [dict get $roots $branch]
  }
}
place_pin -pin_name clk_core -layer M5 -location [list $port_x $port_y]
[$htree_root findITerm A] connect $port_net
detailed_placement

# timing of the tree
set ::clock_tree_built 1
read_sdc constraints/dta$::env(GRADE).func.sdc
read_sdc constraints/dta.func_scan.sdc
read_layout_margins
estimate_parasitics -placement

set tap_pins {}
dict for {name place} $htree_partitions {
  lappend tap_pins [get_pins $name/clk_core]
}
set tap_arrivals [lmap pin $tap_pins {get_property $pin arrival_max_rise}]
set tap_slews [lmap pin $tap_pins {get_property $pin slew_max_rise}]
puts "tap arrivals (late): [join [lmap value $tap_arrivals {format %.1f $value}] {, }] ps"
puts "tap slews: [join [lmap value $tap_slews {format %.1f $value}] {, }] ps"
puts "tap spread: [format %.1f [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]] ps"

# partition latency from its timing view, midway between its early and late
# clock tree path, at the slew that the taps give
proc table_value {text type slew} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([0-9.,]+)}]
  if {![regexp $pattern $text -> template values]} {
    error "the partition view gives no $type"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([0-9.,]+)}]
  if {![regexp $pattern $text -> index]} {
    error "the partition view has no index for $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {
    incr i
  }
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set view [open build/dta_slice$::env(GRADE)/dta_slice.lib]
set text [read $view]
close $view
set slew [expr {[tcl::mathop::+ {*}$tap_slews] / [llength $tap_slews]}]
set inside [expr {([table_value $text min_clock_tree_path $slew] + [table_value $text max_clock_tree_path $slew]) / 2}]
set tap_mean [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals]}]
set target [expr {$tap_mean + $inside}]
# the branches' latest registers came 18 ps later once routed than on the
# placement's estimate, so the ceiling keeps 20 ps for it
set ceiling [expr {$tap_mean + [table_value $text max_clock_tree_path $slew] - 20.0}]
puts "partition registers: [format %.1f $inside] ps behind the tap, [format %.1f $target] ps on average,\
  [format %.1f $ceiling] ps at the latest"

# branch balance
# delay buffers go between each branch buffer and its tree until the mean
# register arrival of the branch, midway between early and late, is within
# half a buffer of the partitions', or until one more would take its latest
# register past the ceiling. Balanced to the mean alone, the first branches
# put a landing register 36 ps past the mean in flat timing, 606.5 ps from
# the pin against the 595 ps limit.
set branch_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  dict lappend branch_pins [clock_branch [get_full_name $cell]] $pin
}
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
  }]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}
# the branches stand in for the partitions' own LVT trees, so their trees and
# delay buffers are LVT too and follow them from corner to corner. With SLVT
# delay buffers the central branch, balanced at the slow corner, came late at
# the fast one, and the event inputs missed hold by 12.9 ps in flat timing.
set delay_cell [$db findMaster BUFx4_ASAP7_75t_L]
foreach branch $branches {
  set pins [dict get $branch_pins $branch]
  set arrival [mean_arrival $pins]
  puts "branch $branch: [format %.1f $arrival] ps on average before balance"
  if {$arrival > $target} {
    puts "branch $branch alone is later than the partitions' registers"
  }
  set buffer [dict get $branch_buffers $branch]
  set net [dict get $roots $branch]
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2 && [latest_arrival $pins] + $step <= $ceiling} {
    set before $arrival
    set delay [odb::dbInst_create $block $delay_cell clock_branch_${branch}_delay$added]
    lassign [$buffer getLocation] x y
    $delay setLocation $x [expr {$y - ($added + 1) * $row_height}]
    $delay setPlacementStatus PLACED
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    [$delay findITerm A] connect $net
    set net [tree_net clock_spine_${branch}_delayed$added $delay $loads]
    incr added
    detailed_placement
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    set step [expr {max($arrival - $before, 1.0)}]
  }
  puts "branch $branch: [format %.1f $arrival] ps on average, [format %.1f [latest_arrival $pins]] ps at the\
    latest, after $added delay buffers"
}

# setup and hold repair
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_hold 4
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage -skew -latency clk_core

write_db $results/clock.odb
write_def $results/clock.def
