set level $::env(STUDY_LEVEL)

# both levels linked flat under the top's hand-off constraints, or one level's
# sign-off netlist and parasitics under its own constraints
if {$level eq "flat"} {
  source scripts/flat_read.tcl
} else {
  set corner $::env(FLAT_CORNER)
  set out $::env(FLAT_OUT)
  file mkdir $out
  source scripts/corner_libraries.tcl
  if {$level eq "top"} {
    read_liberty $::env(SLICE_VIEW)
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  foreach file $::env(STUDY_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

puts "setup_wns_ps [worst_slack -max]"
puts "setup_tns_ps [total_negative_slack -max]"
puts "hold_wns_ps [worst_slack -min]"

# instance group of a path end: the register or port with its hierarchy, bit
# and copy numbers replaced by stars
proc group_of {name} {
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {([a-z_])[0-9]+(\.|/|$)} $name {\1*\2} name
  return $name
}

# every setup endpoint within 50 ps of failing, with the worst path kept for
# each pair of groups
set table [open $out/${level}_$corner.tsv w]
set found [find_timing_paths -path_delay max -slack_max 50 -group_path_count 1000000 -endpoint_path_count 1]
foreach path $found {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "[group_of $start] -> [group_of $end]"
  puts $table "$slack\t$start\t$end\t$key"
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
    set worst($key) [list $slack $start $end]
  }
}
close $table

set reports [open $out/${level}_$corner.rpt w]
foreach key [lsort [array names worst]] {
  lassign $worst($key) slack start end
  puts $reports "group $key"
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay max -fields {slew cap fanout} -digits 1
  }
  puts $reports $text
}
close $reports
puts "endpoints [llength $found]"
puts complete
