set platform $::env(FLOW_HOME)/platforms/asap7

# the slow corner, one other for a timing view, or the slow and fast corners
# together for the repairs on extracted wires
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# reads a library into one corner, or into the only one
proc read_corner_liberty {name file} {
  global corners
  if {[llength $corners] > 1} {
    read_liberty -corner $name $file
  } else {
    read_liberty $file
  }
}

foreach name $corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${name}_nldm_2[12]*.lib*]] {
      read_corner_liberty $name $lib
    }
  }
}

source $platform/setRC.tcl

set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}

# the buffers between the input ports and the logic stay through every later
# repair, which would otherwise take some out again (the first full pass lost
# the one on scan_in[0] at the top)
proc keep_port_buffers {} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept: $kept"
}

# hold repair may use the kit's hold delay cells, which the bar on weak cells
# above keeps out of every other step: they give a hold path more delay for
# their area than the buffers (6.2% of cell area for hold against 7.6% in a
# trial of the slice at global route)
proc repair_hold {margin} {
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $margin -skip_pin_swap
  set_dont_use {HB*xp67_ASAP7_75t_*}
}
