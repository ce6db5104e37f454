# port buffers, then design and setup repair on the placed cells
proc repair_placement {} {
  # a buffer at every input, which sign-off asks of each switching port
  buffer_ports -inputs
  keep_port_buffers

  # scan_en is constant in the function mode, so its case is lifted while its
  # tree is buffered with the rest. The slew margin covers the routed wires (four
  # scan-enable pins of the slice were 3 ps over in the first full pass).
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement

  # setup repair
  # pins are not swapped, so the logic stays as synthesized and easy to prove
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing -setup -skip_pin_swap
  detailed_placement
  check_placement
}

# supply check, reports and the placed database
proc finish_placement {} {
  global results

  # supplies of the cells that repair added
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  puts "unconnected supply pins: $unconnected"

  estimate_parasitics -placement
  report_stage -fields {slew cap fanout}
  check_setup -verbose

  write_db $results/place.odb
  write_def $results/place.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/place.v
}
