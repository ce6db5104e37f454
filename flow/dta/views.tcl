read_db $::env(RESULTS_DIR)/final.odb
source flow/dta/setup.tcl

set design dta
set modes [dict create \
  func [list constraints/dta$::env(GRADE).func.sdc constraints/dta.func_scan.sdc] \
  shift [list constraints/dta.shift.sdc]]
source flow/common/views.tcl
