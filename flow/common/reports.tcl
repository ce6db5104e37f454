# the area and timing report at the end of a stage
#   -skew         the clock tree's skew, once the tree is built
#   -latency CLK  the clock's latency at each register as well
#   -fields LIST  extra columns of the setup paths
proc report_stage {args} {
  set skew [expr {"-skew" in $args}]
  set latency ""
  set fields {}
  foreach {option value} [lsearch -all -inline -not -exact $args -skew] {
    switch -- $option {
      -latency {set latency $value}
      -fields {set fields [list -fields $value]}
      default {error "report_stage: unknown option $option"}
    }
  }
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  if {$skew} {
    report_clock_skew
  }
  if {$latency ne ""} {
    report_clock_latency -clock $latency
  }
  report_checks -path_delay max -group_path_count 5 {*}$fields -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
