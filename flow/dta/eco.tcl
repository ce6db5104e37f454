read_db $::env(RESULTS_DIR)/route.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
source flow/common/eco_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta$::env(GRADE).func.sdc
read_sdc constraints/dta.func_scan.sdc
read_layout_margins
set_routing_layers -signal M2-M7 -clock M2-M7
# estimates of the nets that the ECO changes follow the extraction rules, as
# in the route stage
set_extraction_rules_file $platform/rcx_patterns.rules

start_eco

# the route stage kept its hold margin, so the ECO takes only the misses
# that extraction shows
repair_hold -0.5

finish_eco M7 1

# hold on the routed ECO's own wires
# the ECO repairs hold on the route stage's extraction, with estimates for the
# nets that it changes, and the router then moves those nets and their
# neighbours. On the flow of commit dc0e270 the path from the landing buffer
# g_landing[3] into the report queue macro's wdata_in[44] then missed hold by
# 6.3 ps at the fast corner on the final extraction, and by 8.0 ps at
# sign-off, where the ECO's own timing, on the timer's estimates, had read it
# as met. So the final extraction is read back, and while some endpoint is
# short of the hold margin or of a 5 ps setup margin, hold, slew and setup are repaired
# and the changed nets routed again, three times at most. The margin covers
# the 1.7 ps by which sign-off's extraction read that path worse than the
# flow's. A round without setup repair once left a partition's report path
# 22.7 ps short, behind the slew buffers that the round had added.
set hold_margin 3.0
set setup_margin 5.0
for {set round 1} {$round <= 3} {incr round} {
  write_spef $results/final.spef
  foreach name $corners {
    read_spef -corner $name $results/final.spef
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "round %d: worst hold %.2f ps, worst setup %.2f ps on the final extraction" $round $hold $setup]
  if {$hold >= $hold_margin && $setup >= $setup_margin} {
    break
  }
  set cells_before [cell_list]
  remove_fillers
  global_route -start_incremental
  if {$hold < $hold_margin} {
    repair_hold $hold_margin
  }
  # a hold cell on a long net broke the slew limit (0.49 ns against 0.32 at
  # the slow corner) when the round had no slew repair after it
  repair_slew
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental
  if {[cell_list] eq $cells_before} {
    puts "round $round changed no cell"
    source flow/common/fill.tcl
    break
  }
  route_details $results/eco_drc.rpt M7
  source flow/common/fill.tcl
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $results/final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# second M7 wires of the H-tree's trunk and legs, once routing is done, and
# the final timing with them
source flow/dta/twins.tcl
write_db $results/final.odb
write_def $results/final.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach name $corners {
  read_spef -corner $name $results/final.spef
}
file delete $results/final.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
