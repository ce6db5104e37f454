# places every signal pin where a pin plan puts it, one shape a pin
proc read_pin_plan {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set plan [open $file]
  set planned {}
  foreach line [split [read $plan] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 7} {
      error "pin plan: cannot read the line '$line'"
    }
    lassign $line name layer status x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin plan: the design has no port $name"
    }
    if {[dict exists $planned $name] || [llength [$bterm getBPins]]} {
      error "pin plan: $name is placed twice"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus $status
    dict set planned $name 1
  }
  close $plan
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pin plan: no place for [llength $missing] ports: [lrange $missing 0 9]"
  }
  puts "pin plan: [dict size $planned] pins placed"
}
