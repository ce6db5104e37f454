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
