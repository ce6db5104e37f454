read_db $::env(RESULTS_DIR)/final.odb
source flow/dta_slice/setup.tcl

set design dta_slice
set modes [dict create \
  func [list constraints/dta_slice$::env(GRADE).func.sdc] \
  shift [list constraints/dta_slice.shift.sdc]]
source flow/common/views.tcl
