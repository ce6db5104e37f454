read_db $::env(RESULTS_DIR)/final.odb
source flow/dta_slice/setup.tcl
set role [dict get {SS slow TT typical FF fast} $corner]

# the timing model counts the clock port's driver into every arc, so the
# constraints are read here without port drivers
rename set_driving_cell ignored_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/dta_slice.func.sdc

# parasitics of the routed partition
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/dta_slice_$role.spef

# the timer reads the extracted wires only from a SPEF: straight after
# extraction it gave the registers 248 to 301 ps of clock latency, and 348 to
# 383 ps once the same parasitics were read back, as sign-off and flat timing
# read them
read_spef $results/dta_slice_$role.spef

# the top derates the partition as one cell
unset_timing_derate

# one corner a session, since a second loaded corner leaks its delays into the view
if {$role eq "slow"} {
  write_timing_model -library_name dta_slice_slow $results/dta_slice.lib
  write_abstract_lef -bloat_occupied_layers $results/dta_slice.lef

  # the obstructions reach 42 nm past the outline, as far as the pins do, and
  # at the top they covered the pins' outer ends, so the router reached the
  # pins from M5 through the obstruction. They are cut back to the outline.
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set abstract [open $results/dta_slice.lef]
  set lines [split [read $abstract] \n]
  close $abstract
  set inside 0
  set clipped {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> head x1 y1 x2 y2]} {
      set line [format "%s %.3f %.3f %.3f %.3f ;" $head [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    } elseif {[string trim $line] eq "END"} {
      set inside 0
    }
    lappend clipped $line
  }
  set abstract [open $results/dta_slice.lef w]
  puts -nonewline $abstract [join $clipped \n]
  close $abstract
  write_sdc $results/dta_slice.sdc
} else {
  write_timing_model -library_name dta_slice_$role $results/dta_slice_$role.lib
}
