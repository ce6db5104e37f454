# second M7 wire of the H-tree's trunk and legs (specification, Clocking)
#
# The plan gives the trunk and legs two minimum-width M7 wires on the two free
# tracks between reserved tracks. No routing rule can ask for that, so the
# router lays one wire on one track of the pair while the clock stage's
# obstruction holds the other (flow/dta/htree.tcl), and this script takes the
# obstruction away and adds the second wire on that track.
#
# The two wires are joined near both ends of each stretch. The deck allows
# no bend on M6 or M7 (M6.AUX.3, M7.AUX.3) and wants 45 nm between V6 cuts
# (V6.S.1-2-3), while cuts on two neighbouring tracks stand only 32 nm apart.
# So each join is one 0.160 x 0.160 um M6 plate (a width that M6 allows in
# both directions) under both tracks, with the cut onto the router's wire
# 48 nm below the plate's middle and the cut onto the second wire 48 nm above
# it: the cuts then stand 72 nm apart.
#
# A join goes only where no other M6 shape lies within 0.1 um of the plate and
# no V6 cut within 0.06 um of its cuts, and the second wire only where no other
# M7 shape lies on its track. Every piece is checked with the router's checker
# afterwards, and any marker stops the stage.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set v6 [$tech findLayer V6]
set via67 [$tech findVia VIA67]
set twin_nets {clock_trunk_south clock_trunk_north clock_leg_west clock_leg_east}

# nanometres in database units
proc twin_nm {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron] / 1000.0)}
}
set plate_half [twin_nm 80]
set cut_offset [twin_nm 48]
set cut_half [twin_nm 16]
set via_reach [twin_nm 27]
set m6_clear [twin_nm 100]
set v6_clear [twin_nm 60]
set m7_end_clear [twin_nm 100]
set min_twin [ord::microns_to_dbu 5.0]
set step [$m7 getPitch]

# no cell may carry M6, M7 or V6 shapes, since only wires are searched below
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[lsearch -exact [list $m6 $m7 $v6] [$box getTechLayer]] >= 0} {
        error "twins: cell [$master getName] has shapes on [[$box getTechLayer] getName]"
      }
    }
  }
}

# reserved M7 tracks, from the floorplan's obstructions over the whole
# height, and the tracks that the clock stage held for the second wires, from
# the shorter ones, which go now
set reserved {}
set held 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] <= 0 && [$box yMax] >= [[$block getDieArea] yMax]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    odb::dbObstruction_destroy $obstruction
    incr held
  }
}
if {!$held} {
  error "twins: the clock stage held no M7 track for the second wires"
}

# the M7 stretches of the tree's trunk and legs
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      foreach box [$via getBoxes] {
        set dx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set dy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set stretches {}
foreach name $twin_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "twins: the tree net $name is not routed"
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq $m7 && $y2 - $y1 > $min_twin} {
      lappend stretches [list $name [expr {($x1 + $x2) / 2}] $y1 $y2]
    }
  }
}

if {![llength $stretches]} {
  error "twins: the trunk and legs have no M7 stretch longer than [ord::dbu_to_microns $min_twin] um"
}

# the partner track of each stretch: the free neighbour of the pair
set bands {}
set pieces {}
foreach stretch $stretches {
  lassign $stretch name track y1 y2
  set partner {}
  foreach side [list -$step $step] {
    set x [expr {$track + $side}]
    if {[lsearch -exact $reserved $x] < 0 && [lsearch -exact $reserved [expr {$track - $side}]] >= 0} {
      set partner $x
    }
  }
  if {$partner eq ""} {
    error "twins: the stretch of $name at x [ord::dbu_to_microns $track] um has no free partner track"
  }
  lappend pieces [list $name $track $partner $y1 $y2]
  lappend bands [list [expr {min($track, $partner) - [ord::microns_to_dbu 0.5]}] $y1 \
    [expr {max($track, $partner) + [ord::microns_to_dbu 0.5]}] $y2]
}

# every M6, M7 and V6 shape near the stretches, of every net and of the grid
proc in_bands {x1 y1 x2 y2} {
  global bands
  foreach band $bands {
    lassign $band bx1 by1 bx2 by2
    if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
      return 1
    }
  }
  return 0
}
set blockers [dict create $m6 {} $m7 {} $v6 {}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      if {[dict exists $blockers $layer] && [in_bands $x1 $y1 $x2 $y2]} {
        dict lappend blockers $layer [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        # a via of the grid blocks every layer that it spans
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        foreach layer [list $m6 $m7 $v6] {
          if {[lsearch -exact $layers $layer] >= 0 || ($layer eq $v6 && [lsearch -exact $layers $m6] >= 0)} {
            lappend boxes $layer
          }
        }
      } else {
        lappend boxes [$sbox getTechLayer]
      }
      foreach layer $boxes {
        if {[dict exists $blockers $layer] && [in_bands [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          dict lappend blockers $layer [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq $m6 || $layer eq $v6} {
    dict lappend blockers $layer [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# whether a rectangle, widened by a clearance, meets a shape on a layer,
# leaving out the shapes of one net on one track where asked
proc blocked {layer x1 y1 x2 y2 clear {own_net ""} {own_track ""}} {
  global blockers
  foreach blocker [dict get $blockers $layer] {
    lassign $blocker name bx1 by1 bx2 by2
    if {$name eq $own_net && $bx1 <= $own_track && $bx2 >= $own_track} {
      continue
    }
    if {$bx1 < $x2 + $clear && $bx2 > $x1 - $clear && $by1 < $y2 + $clear && $by2 > $y1 - $clear} {
      return 1
    }
  }
  return 0
}

# whether a join fits with its plate's middle at height y
proc join_fits {track partner y} {
  global m6 v6 plate_half cut_offset cut_half m6_clear v6_clear
  set middle [expr {($track + $partner) / 2}]
  if {[blocked $m6 [expr {$middle - $plate_half}] [expr {$y - $plate_half}] \
      [expr {$middle + $plate_half}] [expr {$y + $plate_half}] $m6_clear]} {
    return 0
  }
  set up [expr {$partner > $track ? 1 : -1}]
  foreach x [list $track $partner] cy [list [expr {$y - $cut_offset}] [expr {$y + $cut_offset}]] {
    if {[blocked $v6 [expr {$x - $cut_half}] [expr {$cy - $cut_half}] [expr {$x + $cut_half}] \
        [expr {$cy + $cut_half}] $v6_clear]} {
      return 0
    }
  }
  return 1
}

# M6 tracks, on which the plates' middles stand
set m6_track_origin 0
set m6_track_step 0
set grid [$block findTrackGrid $m6]
if {$grid ne "NULL"} {
  set lines [$grid getGridY]
  if {[llength $lines] > 1} {
    set m6_track_origin [lindex $lines 0]
    set m6_track_step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  }
}
if {!$m6_track_step} {
  error "twins: no horizontal M6 tracks"
}
proc m6_track {y direction} {
  global m6_track_origin m6_track_step
  set index [expr {($y - $m6_track_origin) / double($m6_track_step)}]
  set index [expr {$direction > 0 ? ceil($index) : floor($index)}]
  expr {$m6_track_origin + int($index) * $m6_track_step}
}

# the join nearest one end of a stretch, walking inward along the M6 tracks
proc find_join {track partner from to} {
  global m6_track_step
  set direction [expr {$to > $from ? 1 : -1}]
  for {set y [m6_track $from $direction]} {($y - $to) * $direction < 0} {incr y [expr {$direction * $m6_track_step}]} {
    if {[join_fits $track $partner $y]} {
      return $y
    }
  }
  return ""
}

# each stretch: joins near both ends, and the second wire between them where
# its track is free; a stretch whose partner track carries another net's M7
# is split at that shape
set added {}
foreach piece $pieces {
  lassign $piece name track partner y1 y2
  # the cut on the router's wire stands inside the stretch by the via's reach
  set low [expr {$y1 + $via_reach + $cut_offset + $m6_clear}]
  set high [expr {$y2 - $via_reach - $cut_offset - $m6_clear}]
  set spans [list [list $low $high]]
  foreach blocker [dict get $blockers $m7] {
    lassign $blocker other bx1 by1 bx2 by2
    if {$bx1 > $partner + $cut_half || $bx2 < $partner - $cut_half} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span a b
      set cut_low [expr {$by1 - $m7_end_clear - $via_reach - $cut_offset}]
      set cut_high [expr {$by2 + $m7_end_clear + $via_reach + $cut_offset}]
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend next $span
        continue
      }
      if {$cut_low > $a} {
        lappend next [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend next [list $cut_high $b]
      }
    }
    set spans $next
  }
  foreach span $spans {
    lassign $span a b
    if {$b - $a < $min_twin} {
      continue
    }
    set join_a [find_join $track $partner $a $b]
    if {$join_a eq ""} {
      continue
    }
    set join_b [find_join $track $partner $b $join_a]
    if {$join_b eq "" || $join_b - $join_a < $min_twin} {
      continue
    }
    lappend added [list $name $track $partner $join_a $join_b]
  }
}

# the pieces, appended to each net's wire
set middle_x {}
foreach item $added {
  lassign $item name track partner join_a join_b
  set net [$block findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  set middle [expr {($track + $partner) / 2}]
  foreach y [list $join_a $join_b] {
    $encoder newPath $m6 ROUTED
    $encoder addPoint $middle $y
    $encoder addRect -$plate_half -$plate_half $plate_half $plate_half
    $encoder newPath $m6 ROUTED
    $encoder addPoint $track [expr {$y - $cut_offset}]
    $encoder addTechVia $via67
  }
  $encoder newPath $m6 ROUTED
  $encoder addPoint $partner [expr {$join_a + $cut_offset}]
  $encoder addTechVia $via67
  $encoder addPoint $partner [expr {$join_b + $cut_offset}]
  $encoder addTechVia $via67
  $encoder end
  puts [format "twins: %s second wire at x %.3f um from %.3f to %.3f um (%.1f um), beside x %.3f um" $name \
    [ord::dbu_to_microns $partner] [ord::dbu_to_microns $join_a] [ord::dbu_to_microns $join_b] \
    [ord::dbu_to_microns [expr {$join_b - $join_a}]] [ord::dbu_to_microns $track]]
}
set length 0
foreach item $added {
  set length [expr {$length + [lindex $item 4] - [lindex $item 3]}]
}
set stretch_length 0
foreach stretch $stretches {
  set stretch_length [expr {$stretch_length + [lindex $stretch 3] - [lindex $stretch 2]}]
}
puts [format "twins: %d second wires, %.1f um beside %.1f um of single M7 wire" [llength $added] \
  [ord::dbu_to_microns $length] [ord::dbu_to_microns $stretch_length]]

# the router's checker over each piece
# In this session the checker still holds the obstructions that were taken
# away above, and reports markers of the second wires against them as not
# counted (DRT-9916); a fresh session over the written database has none.
set faults 0
foreach item $added {
  lassign $item name track partner join_a join_b
  set margin [ord::microns_to_dbu 1.0]
  set report $results/twins_drc.rpt
  drt::check_drc -output_file $report -box [list [expr {min($track, $partner) - $margin}] [expr {$join_a - $margin}] \
    [expr {max($track, $partner) + $margin}] [expr {$join_b + $margin}]]
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  if {$count} {
    puts "twins: $count markers beside the second wire of $name at x [ord::dbu_to_microns $partner] um"
    incr faults $count
  }
}
if {$faults} {
  error "twins: the router's checker found $faults markers at the second wires"
}
