source scripts/flat_read.tcl

# a finite figure, or the session stops
proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "[get_full_name $pin] has no $property ($value)"
  }
  return $value
}

# the increment of the named line in a path report
proc report_increment {text label} {
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label\$" $text -> value]} {
    error "no '$label' line in the report:\n$text"
  }
  return $value
}

# the worst path of one check through a set of pins
proc worst_path {pins delay} {
  set found [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {![llength $found]} {
    error "no $delay path through [get_full_name [lindex $pins 0]] and the rest of its group"
  }
  set worst [lindex $found 0]
  foreach path $found {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set clock [get_clocks clk_core]
set period [get_property $clock period]

set report [open $out/budgets_$corner.txt w]
set paths [open $out/budgets_$corner.rpt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "period_ps $period"

# interfaces of the partition, as its constraints group them
set interfaces {
  event_in input {ev_valid ev_data*}
  event_credit output {ev_credit}
  report_out output {rpt_valid rpt_data*}
  report_credit input {rpt_credit}
  control input {rst_core_n cfg_* slice_id*}
  statistics output {st_*}
  scan_in input {scan_in*}
  scan_out output {scan_out*}
}

foreach slice $slices {

  # mean clock arrival of the copy
  # memories are no sinks of the tree and are left out. Without a LEF the
  # timer does not mark them as macros, so they are found by their Liberty.
  set total 0.0
  set registers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match $slice/* [get_full_name $cell]]} continue
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set late [timing_value $pin arrival_max_rise]
    set early [timing_value $pin arrival_min_rise]
    set total [expr {$total + ($late + $early) / 2.0}]
    incr registers
  }
  if {!$registers} {
    error "no clk_core register found in $slice"
  }
  set mean [expr {$total / $registers}]
  puts $report "mean_arrival_ps $slice [format %.2f $mean] $registers"

  foreach {interface direction patterns} $interfaces {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $slice/$pattern]
      if {![llength $matched]} {
        error "$slice/$pattern matches no pin"
      }
      foreach pin $matched {
        if {[get_property $pin direction] ne $direction} {
          error "[get_full_name $pin] is not an $direction"
        }
      }
      lappend pins {*}$matched
    }

    # pins tied off in the top carry no timing
    set timed {}
    set constants 0
    foreach pin $pins {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set tied [expr {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
      if {$tied && [get_property $pin arrival_max_rise] eq "-INF"} {
        incr constants
      } else {
        lappend timed $pin
      }
    }
    if {![llength $timed]} {
      error "$slice $interface has no timed pin"
    }

    # worst flat paths through the interface
    set worst_setup [worst_path $timed max]
    set worst_hold [worst_path $timed min]
    with_output_to_variable setup_text {
      report_checks -through $timed -path_delay max -format full_clock_expanded -digits 3
    }
    with_output_to_variable hold_text {
      report_checks -through $timed -path_delay min -format full_clock_expanded -digits 3
    }
    puts $paths "setup path through $slice $interface\n$setup_text"
    puts $paths "hold path through $slice $interface\n$hold_text"

    # spine share against the mean arrival
    # an input budget bounds the arrival at the pin. An output budget bounds
    # what the spine needs after the pin, in the terms of set_output_delay:
    # the setup check puts the required time at M + period - uncertainty - late,
    # the hold check at M + uncertainty - early, so early is negative where the
    # spine needs the data later than the hold edge.
    set late -1e30
    set early 1e30
    if {$direction eq "output"} {
      set setup_uncertainty [expr {-[report_increment $setup_text "clock uncertainty"]}]
      set hold_uncertainty [report_increment $hold_text "clock uncertainty"]
    }
    foreach pin $timed {
      foreach edge {rise fall} {
        set arrival_max [timing_value $pin arrival_max_$edge]
        set arrival_min [timing_value $pin arrival_min_$edge]
        if {$direction eq "input"} {
          set spine_late [expr {$arrival_max - $mean}]
          set spine_early [expr {$arrival_min - $mean}]
        } else {
          set required_max [expr {$arrival_max + [timing_value $pin slack_max_$edge]}]
          set required_min [expr {$arrival_min - [timing_value $pin slack_min_$edge]}]
          set spine_late [expr {$mean + $period - $setup_uncertainty - $required_max}]
          set spine_early [expr {$mean + $hold_uncertainty - $required_min}]
        }
        if {$spine_late > $late} {
          set late $spine_late
          set late_pin [get_full_name $pin]
        }
        if {$spine_early < $early} {
          set early $spine_early
          set early_pin [get_full_name $pin]
        }
      }
    }

    puts $report "pins $slice $interface [llength $timed] $constants"
    puts $report "late_ps $slice $interface [format %.2f $late] $late_pin"
    puts $report "early_ps $slice $interface [format %.2f $early] $early_pin"
    foreach {check path} [list setup $worst_setup hold $worst_hold] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $report "${check}_slack_ps $slice $interface [format %.2f [get_property $path slack]] $start $end"
    }
  }
}

close $paths
puts $report "complete"
close $report
