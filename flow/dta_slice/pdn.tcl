read_db $::env(RESULTS_DIR)/scan.odb
source flow/dta_slice/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which are the partition's supply pins
# strap centres sit 0.096 um past a multiple of 0.192 um, midway between two of
# the top's reserved M7 tracks, so that the top's stacked vias land on free ones.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.112 -offset 0.672
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros join the straps on their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# vias clear of the macro signal pins
# pdngen centres each M4 to M5 via on the overlap of a strap and a macro supply
# pin. Where a strap covers the pin edge of the state macros of ways 2 and 3,
# the via's M4 pad ends 35 nm from the signal wire that enters the pin on the
# same track, and the deck wants 40 nm end to end (M4.S.2). The router reports
# nothing, since in the macro's abstract the supply pin already ends 24 nm from
# that pin, but the stream draws the pad and no macro pins. Such vias are moved
# along the supply pin, away from the signal pin, to a gap of 40 nm.
set block [ord::get_db_block]
set end_to_end 40
set moved 0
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
      set shift 0
      foreach pin $pins {
        if {[$pin yMax] <= $bottom || [$pin yMin] >= $top} {
          continue
        }
        if {[$pin xMin] >= $right && [$pin xMin] - $right < $end_to_end} {
          set shift [expr {[$pin xMin] - $right - $end_to_end}]
        } elseif {[$pin xMax] <= $left && $left - [$pin xMax] < $end_to_end} {
          set shift [expr {$end_to_end - $left + [$pin xMax]}]
        }
      }
      if {$shift} {
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr moved
      }
    }
  }
}
puts "vias moved clear of macro pins: $moved"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
