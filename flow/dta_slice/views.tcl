read_db $::env(RESULTS_DIR)/place.odb
source flow/dta_slice/setup.tcl

# the timing model counts the clock port's driver into every arc, so the
# constraints are read here without port drivers
rename set_driving_cell ignored_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/dta_slice.func.sdc
estimate_parasitics -placement

# the top derates the partition as one cell
unset_timing_derate

# one corner a session, since a second loaded corner leaks its delays into the view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/dta_slice.lef
  write_timing_model -library_name dta_slice_slow $results/dta_slice.lib
} else {
  set role [dict get {FF fast TT typical} $corner]
  write_timing_model -library_name dta_slice_$role $results/dta_slice_$role.lib
}
