read_db $::env(RESULTS_DIR)/scan.odb
source flow/dta/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, with the M8 and M9 mesh above
# the M5 straps follow the partitions' pattern, between reserved M7 tracks. The
# stacks from M5 to M8 take one column of default vias, whose 32 nm M7 pads
# keep their spacing to the reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.112 -offset 0.672
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.12 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.12 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions join the mesh from their M5 straps
define_pdn_grid -name slices -macro -cells dta_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_columns 1

# report queue banks join the spine straps on their M4 supply pins
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -halo 1.0
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points for the IR analysis
# each rail is fed on every one of its M9 straps at points 37.4 um apart or
# less, the spacing that the mesh's straps allow for the top's share of the
# drop (Specification, Power)
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set rows [expr {int(ceil($height / 37.4))}]
set pitch [expr {$height / $rows}]
set sources [open $results/power_sources.toml w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      for {set row 0} {$row < $rows} {incr row} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {($row + 0.5) * $pitch}]]
      }
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
  puts "power sources of $name: [llength $points]"
}
close $sources

write_db $results/pdn.odb
write_def $results/pdn.def
