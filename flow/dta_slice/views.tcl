read_db $::env(RESULTS_DIR)/final.odb
source flow/dta_slice/setup.tcl

set design dta_slice
set modes {
  func {constraints/dta_slice.func.sdc}
  shift {constraints/dta_slice.shift.sdc}
}
source flow/common/views.tcl
