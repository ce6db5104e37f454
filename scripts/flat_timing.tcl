source scripts/flat_read.tcl

set report [open $out/${mode}_$corner.txt w]
puts $report "mode $mode"
puts $report "corner $corner"

# nets left without parasitics
# tie cells drive constant nets, which have no timing, so they are not counted.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts $report "unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]"

# whole block
puts $report "setup_wns_ps [worst_slack -max]"
puts $report "setup_tns_ps [total_negative_slack -max]"
puts $report "hold_wns_ps [worst_slack -min]"
puts $report "hold_tns_ps [total_negative_slack -min]"

# paths across each partition boundary
set paths [open $out/${mode}_$corner.rpt w]
foreach slice $slices {
  set pins [get_pins $slice/*]
  foreach {check delay} {setup max hold min} {
    set found [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $found]} {
      puts $report "boundary_${check}_ps $slice none"
      continue
    }
    set worst [lindex $found 0]
    foreach path $found {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $report "boundary_${check}_ps $slice [get_property $worst slack] $start $end"
    puts $paths "$check paths through the pins of $slice"
    with_output_to_variable text {
      report_checks -through $pins -path_delay $delay -group_path_count 5 -fields {slew cap} -digits 1
    }
    puts $paths $text
  }
}
close $paths

# clock arrival without derates
# on-chip variation would add its own spread of about 5% of the latency to
# every figure, so the tree is measured at the corner's nominal delays.
unset_timing_derate
set latest -1e30
set earliest 1e30
set registers 0
# memories are no sinks of the tree and are left out, as sign-off leaves
# macros out. The session reads no LEF, so they are found by their Liberty.
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  incr registers
}
puts $report "clock_registers $registers"
puts $report "insertion_max_ps $latest $latest_pin"
puts $report "insertion_min_ps $earliest $earliest_pin"

# taps at the partition clock pins
# the pin itself has no timing node, so its arrival is read at the first cells
# behind it, which stand alike in every copy.
# The slew is the largest there.
foreach slice $slices {
  set tap 1e30
  set slew 0
  foreach pin [get_pins -of_objects [get_nets $slice/clk_core] -filter "direction == input"] {
    set tap [expr {min($tap, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  puts $report "tap_ps $slice $tap"
  puts $report "tap_slew_ps $slice $slew"
}

puts $report "complete"
close $report
