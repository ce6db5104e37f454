set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner, or the fast one for the fast timing view
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${corner}_nldm_2[12]*.lib*]] {
    read_liberty $lib
  }
}

source $platform/setRC.tcl

set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}
