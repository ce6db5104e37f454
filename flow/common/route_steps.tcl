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
}
