read_db $::env(RESULTS_DIR)/scan.odb
source flow/dta/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, with the M8 and M9 mesh above
# the M5 straps follow the partitions' pattern, between reserved M7 tracks. The
# spine's stacks from M5 to M8 take one column of default vias, whose 32 nm M7
# pads keep their spacing to the reserved tracks, and at most 7 rows of cuts
# 80 nm apart: the first full pass's stacks broke the deck's V6 spacing (45 nm)
# and the 640 nm limit on the height of an M6 pad.
# the M8 straps alternate between the nets every 3.024 um, 2.0 um wide and
# 1.024 um apart, the deck's spacing beside a wide M8 strap being 1.0 um. The
# middle of each slice row (y 100.035 and 311.715), where the IR analysis draws
# a partition's current, lies in the gap between a VDD strap below and a VSS
# strap above, and the die centre, 17.5 pitches further, in a gap too, which
# leaves the clock bar its M6 tracks. With 10.08 um between the pairs, the
# fourth run of the first full pass dropped 5.39% on VDD (run record Top IR
# drop).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.112 -offset 0.672
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.024 -pitch 6.048 -offset 1.755
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.28 -pitch 10.56 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_columns 1 \
  -max_rows 7 -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions join the mesh from their M5 straps
# over a partition the stacks fill each M8 strap: the V5 and V6 cuts are
# single vias 0.128 um apart (two M6 tracks, for the 45 nm V6 spacing), and the
# V7 cuts stand 80 nm apart on one M7 pad, so that the nearest cut lies about
# 0.6 um from a strap's middle, and the cuts near it carry the current in
# parallel. The V7 array is the kit's VIA78 repeated, whose M7 pad ends 11 nm
# past the last cut as the deck asks (V7.M7.EN.1): the via that pdngen
# generated for the 2.0 um strap ended its M7 pad flush with the end cuts, and
# the deck marked 420 of them. The 7-cut stacks of the first full pass put 13.7 mV of the 33.9 mV
# drop in the cuts.
define_pdn_grid -name slices -macro -cells dta_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M5 M8} -max_columns 1 -cut_pitch 0.08 -fixed_vias {VIA78} \
  -split_cuts {M6 0.128}

# report queue banks
# dense M5 straps over each bank carry its current to the stacks, which fill
# the M8 straps as over the partitions. The offsets
# differ by orientation so that every stack lands on a free M7 track.
foreach {name orient offset} {banks_r0 R0 0.128 banks_my MY 0.0} {
  define_pdn_grid -name $name -macro -cells fakeregfile_64x64 -orient $orient -halo 0.3
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 0.576 -offset $offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M8} -max_columns 1 -cut_pitch 0.08 -fixed_vias {VIA78} -split_cuts {M6 0.128}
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
