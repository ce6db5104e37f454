read_db $::env(RESULTS_DIR)/route.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
source flow/common/eco_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta.func.sdc
read_sdc constraints/dta.func_scan.sdc
set_routing_layers -signal M2-M7 -clock M2-M7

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
# short of the margin, the shortfall is repaired and the changed nets routed
# again, twice at most. The margin covers the 1.7 ps by which sign-off's
# extraction read that path worse than the flow's.
set hold_margin 3.0
for {set round 1} {$round <= 2} {incr round} {
  write_spef $results/final.spef
  foreach name $corners {
    read_spef -corner $name $results/final.spef
  }
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "hold round %d: worst hold %.2f ps on the final extraction" $round $worst]
  if {$worst >= $hold_margin} {
    break
  }
  set cells_before [cell_list]
  remove_fillers
  global_route -start_incremental
  repair_hold $hold_margin
  # a hold cell on a long net broke the slew limit (0.49 ns against 0.32 at
  # the slow corner) when the round had no slew repair after it
  repair_slew
  detailed_placement
  global_route -end_incremental
  if {[cell_list] eq $cells_before} {
    puts "hold round $round changed no cell"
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
file delete $results/final.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -digits 1
