read_db $::env(RESULTS_DIR)/final.odb
source flow/dta/setup.tcl

set design dta
set modes {
  func {constraints/dta.func.sdc constraints/dta.func_scan.sdc}
  shift {constraints/dta.shift.sdc}
}
source flow/common/views.tcl
