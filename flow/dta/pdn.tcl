read_db $::env(RESULTS_DIR)/scan.odb
source flow/dta/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, with the M8 and M9 mesh above
# the M5 straps follow the partitions' pattern, between reserved M7 tracks. The
# stacks from M5 to M8 take one column of default vias, whose 32 nm M7 pads
# keep their spacing to the reserved tracks, and at most 7 rows of cuts 80 nm
# apart: the first full pass's stacks broke the deck's V6 spacing (45 nm) and
# the 640 nm limit on the height of an M6 pad.
# each pair of M8 straps straddles the middle of a slice row (y 100.035 and
# 311.715), where the IR analysis draws a partition's current, and the die
# centre falls between two pairs to leave the clock bar its M6 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.112 -offset 0.672
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.08 -offset 7.815
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.28 -pitch 10.56 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_columns 1 \
  -max_rows 7 -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions join the mesh from their M5 straps
define_pdn_grid -name slices -macro -cells dta_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_columns 1 \
  -max_rows 7 -cut_pitch 0.08

# report queue banks
# dense M5 straps over each bank carry its current to the stacks. The offsets
# differ by orientation so that every stack lands on a free M7 track.
foreach {name orient offset} {banks_r0 R0 0.128 banks_my MY 0.0} {
  define_pdn_grid -name $name -macro -cells fakeregfile_64x64 -orient $orient -halo 0.3
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 0.576 -offset $offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_columns 1 \
    -max_rows 7 -cut_pitch 0.08
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points for the IR analysis
# each rail is fed on every one of its M9 straps, in rows an eighth of the slice
# row pitch apart, with one row along the middle of each slice row
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set south [[$block findInst u_slice0] getBBox]
set north [[$block findInst u_slice2] getBBox]
set pitch [expr {[ord::dbu_to_microns [expr {[$north yMin] - [$south yMin]}]] / 8}]
set middle [ord::dbu_to_microns [expr {([$south yMin] + [$south yMax]) / 2}]]
set first [expr {$middle - $pitch * floor($middle / $pitch)}]
set sources [open $results/power_sources.toml w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      for {set y $first} {$y < $height} {set y [expr {$y + $pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
  puts "power sources of $name: [llength $points]"
}
close $sources

write_db $results/pdn.odb
write_def $results/pdn.def
