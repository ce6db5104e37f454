set ::clock_tree_built 1

if {[info exists ::env(MODE)]} {
  # constraints of one mode, against the routed clock tree on the slow
  # corner's extracted wires
  read_spef $results/${design}_slow.spef
  foreach file [dict get $modes $::env(MODE)] {
    read_sdc $file
  }
  write_sdc $results/${design}_$::env(MODE).sdc
} else {
  set role [dict get {SS slow TT typical FF fast} $corner]

  # the timing model counts the clock port's driver into every arc, so the
  # constraints are read here without port drivers
  rename set_driving_cell ignored_driving_cell
  proc set_driving_cell {args} {}
  foreach file [dict get $modes func] {
    read_sdc $file
  }

  # parasitics of the routed layout
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/${design}_$role.spef

  # the timer reads the extracted wires only from a SPEF: straight after
  # extraction it gave the slice registers 248 to 301 ps of clock latency,
  # and 348 to 383 ps once the same parasitics were read back, as sign-off
  # and flat timing read them
  read_spef $results/${design}_$role.spef

  # the level above derates the block as one cell
  unset_timing_derate

  # one corner a session, since a second loaded corner leaks its delays into the view
  if {$role ne "slow"} {
    write_timing_model -library_name ${design}_$role $results/${design}_$role.lib
  } else {
    write_timing_model -library_name ${design}_slow $results/$design.lib
    write_abstract_lef -bloat_occupied_layers $results/$design.lef

    # the obstructions reach past the outline as far as the pins do (42 nm in
    # the slice), and at the top they covered the slice pins' outer ends, so
    # the router reached those pins from M5 through the obstruction. They are
    # cut back to the outline.
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

    # tracks held for the chip
    # the bloated obstruction covers the whole layer, the top's reserved M7
    # tracks too. It is split around every obstruction of the floorplan that
    # runs the full height of the die, with the layer's spacing on each side,
    # so that the chip can route on those tracks.
    set held {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box yMin] > 0 || [$box yMax] < [[$block getDieArea] yMax]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set spacing [[$box getTechLayer] getSpacing]
      dict lappend held $layer [list [ord::dbu_to_microns [expr {[$box xMin] - $spacing}]] \
        [ord::dbu_to_microns [expr {[$box xMax] + $spacing}]]]
    }
    dict for {layer spans} $held {
      dict set held $layer [lsort -real -index 0 $spans]
      puts "abstract: [llength $spans] tracks held open on $layer"
    }

    set abstract [open $results/$design.lef]
    set lines [split [read $abstract] \n]
    close $abstract
    set inside 0
    set layer ""
    set clipped {}
    foreach line $lines {
      switch -- [string trim $line] {
        OBS {set inside 1}
        END {set inside 0}
      }
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
      if {!$inside || ![regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> head x1 y1 x2 y2]} {
        lappend clipped $line
        continue
      }
      set x1 [expr {max($x1, 0)}]
      set y1 [expr {max($y1, 0)}]
      set x2 [expr {min($x2, $width)}]
      set y2 [expr {min($y2, $height)}]
      set spans {}
      if {[dict exists $held $layer]} {
        set spans [dict get $held $layer]
      }
      foreach span $spans {
        lassign $span from to
        if {min($from, $x2) > $x1} {
          lappend clipped [format "%s %.3f %.3f %.3f %.3f ;" $head $x1 $y1 [expr {min($from, $x2)}] $y2]
        }
        set x1 [expr {max($x1, $to)}]
      }
      if {$x2 > $x1} {
        lappend clipped [format "%s %.3f %.3f %.3f %.3f ;" $head $x1 $y1 $x2 $y2]
      }
    }
    set abstract [open $results/$design.lef w]
    puts -nonewline $abstract [join $clipped \n]
    close $abstract
  }
}
