# setup and hold repair on the global routes
proc repair_global_routes {} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_hold 4
  detailed_placement
  global_route -end_incremental
  global_connect

  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}

# antennas, fill and the routed database
proc finish_routing {} {
  global results

  # the kit gives no antenna rules, so the check is kept to show that it runs
  check_antennas -report_file $results/antenna.rpt

  source flow/common/fill.tcl

  report_design_area
  write_db $results/route.odb
  write_def $results/route.def
}

# detailed route
# the router stops on its own when a round gains too little, with violations
# left (613 after four rounds on the slice's first SLVT clock tree, falling by
# a third a round), so a route that stops so goes on from where it stopped,
# twice at most
proc route_details {report top_layer} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer
  for {set round 0} {$round < 2} {incr round} {
    set file [open $report]
    set left [regexp -all {violation type} [read $file]]
    close $file
    if {!$left} {
      break
    }
    puts "violations left after the route: $left"
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer
  }

  # shorts between two nets
  # a round can end with two nets on one track, which the later rounds leave
  # in place (an M6 short at the 1.2 GHz grade's top, where a tie cell's
  # wire to a report queue macro crossed the scan enable). Every net with
  # wires within 2 um of such a short loses them and is routed again on its
  # guides.
  set file [open $report]
  set text [read $file]
  close $file
  set pattern {srcs: net:\S+ net:\S+\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set windows {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    lappend windows [lmap value [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]] \
      {ord::microns_to_dbu $value}]
  }
  if {[llength $windows]} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net isSpecial]} {
        continue
      }
      set box [$wire getBBox]
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
          odb::dbWire_destroy $wire
          incr rerouted
          break
        }
      }
    }
    puts "nets routed again for [llength $windows] shorts: $rerouted"
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer
  }
}
