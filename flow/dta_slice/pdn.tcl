read_db $::env(RESULTS_DIR)/scan.odb
source flow/dta_slice/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which are the partition's supply pins
# the top's analysis draws the partition's current at the middle of each
# strap, an equal share on each. With 57 straps of 0.12 um a net and one
# column of cuts above each, the top read 3.38% against its 2.0% (run record
# Top IR drop). The straps are now 0.408 um wide, centred 0.096 um past a
# multiple of 0.192 um, so that the top lands three columns of cuts on each,
# on the free M7 tracks between its reserved ones, and 39 pairs carry the
# current. Each pair is a VSS strap and a VDD strap 0.576 um east of it.
# The pairs stand where the partition routed with 0.12 um straps left M5
# free: dense over the east key column (under 8% of M5 used), the fifth way
# and the west key column (under 20% away from the pin edge), sparse over
# the channels (40 to 80% where they open into the gap between the key
# macros) and the rows between the state macros (40 to 60%), and 1.4 um or
# more from every macro pin edge. Every row keeps a strap of each net within
# 7 um, which its M1 and M2 rails span with under 0.3% of drop.
#   first centre  pitch  pairs   region (floorplan stage)
#    0.288        4.608    4     interface rows, west of the fifth way
#   24.096        1.92     8     fifth way column
#   39.84         1.92     7     west key column
#   62.88         5.376    2     west channel
#   73.44         4.8      3     state column, with rows between its macros
#   92.64         6.144    2     east channel
#  104.16         1.152   13     east key column
# The vias from the rails to the straps keep at most two columns, as under the
# 0.12 um straps, so that the wider straps take no more M3 and M4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {first pitch pairs} {0.288 4.608 4 24.096 1.92 8 39.84 1.92 7 62.88 5.376 2 73.44 4.8 3
    92.64 6.144 2 104.16 1.152 13} {
  add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.168 -pitch $pitch -offset $first \
    -number_of_straps $pairs
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# macros join the straps on their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# single cuts onto the macros' supply pins
# pdngen sizes each M4 to M5 via's M4 pad to the overlap of strap and pin. The
# macros' M4 supply pins are 96 nm tall, and the deck forbids M4 shapes whose
# height is an even multiple of 24 nm (M4.W.3); in the stream the macro's own
# pin is not drawn, so the pad stands alone. With 0.408 um straps every such
# via was an array with a 96 nm pad, and the top's deck marked 6,226 of them
# in one copy. Each of these vias gives way to the kit's VIA45, whose M4 pad
# is 24 nm tall, at the strap's centre and 0.192 um to either side.
set block [ord::get_db_block]
set single [[ord::get_db_tech] findVia VIA45]
set column_pitch [ord::microns_to_dbu 0.192]
set replaced 0
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach box [$swire getWires] {
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
      continue
    }
    set pad_height 0
    set pad_half_width 0
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getName] eq "M4"} {
        set pad_height [expr {[$shape yMax] - [$shape yMin]}]
      } elseif {[[$shape getTechLayer] getName] eq "M5"} {
        set pad_half_width [expr {([$shape xMax] - [$shape xMin]) / 2}]
      }
    }
    if {$pad_height <= 24} {
      continue
    }
    lassign [$box getViaXY] x y
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    for {set column [expr {-$column_pitch}]} {$column <= $column_pitch} {incr column $column_pitch} {
      if {abs($column) + 12 <= $pad_half_width} {
        odb::dbSBox_create $swire $single [expr {$x + $column}] $y $type
      }
    }
    incr replaced
  }
}
puts "macro supply vias cut down to single cuts: $replaced"

# vias clear of the macro signal pins
# pdngen centres each M4 to M5 via on the overlap of a strap and a macro supply
# pin. Where a strap covers the pin edge of the state macros of ways 2 and 3,
# the via's M4 pad ends 35 nm from the signal wire that enters the pin on the
# same track, and the deck wants 40 nm end to end (M4.S.2). The router reports
# nothing, since in the macro's abstract the supply pin already ends 24 nm from
# that pin, but the stream draws the pad and no macro pins. Such a via gives
# way to one cut of the kit's VIA45 on the same supply pin, placed within the
# via's old M4 pad so that its own pad ends 40 nm from the signal pin. Under the
# 0.408 um straps the rail vias are arrays as wide as the strap, so a plain
# shift would push their M5 pads out of the strap.
set end_to_end 40
foreach shape [$single getBoxes] {
  if {[[$shape getTechLayer] getName] eq "M4"} {
    set single_half [expr {([$shape xMax] - [$shape xMin]) / 2}]
  }
}
set moved 0
set dropped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm getBBox
  }]
  foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    foreach box [$swire getWires] {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
        continue
      }
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq [$via getBottomLayer]} {
          set left [expr {$x + [$shape xMin]}]
          set right [expr {$x + [$shape xMax]}]
          set bottom [expr {$y + [$shape yMin]}]
          set top [expr {$y + [$shape yMax]}]
        }
      }
      set place {}
      foreach pin $pins {
        if {[$pin yMax] <= $bottom || [$pin yMin] >= $top} {
          continue
        }
        if {[$pin xMin] >= $right && [$pin xMin] - $right < $end_to_end} {
          set place [expr {[$pin xMin] - $end_to_end - $single_half}]
        } elseif {[$pin xMax] <= $left && $left - [$pin xMax] < $end_to_end} {
          set place [expr {[$pin xMax] + $end_to_end + $single_half}]
        }
      }
      if {$place eq ""} {
        continue
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$place - $single_half >= $left && $place + $single_half <= $right} {
        odb::dbSBox_create $swire $single $place $y $type
        incr moved
      } else {
        incr dropped
      }
    }
  }
}
puts "vias moved clear of macro pins: $moved, dropped for want of room: $dropped"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
