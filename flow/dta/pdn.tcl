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
# over a partition the stacks fill each M8 strap. The V5 and V6 cuts are
# single vias 0.096 um apart, which keeps the 45 nm V6 spacing and 64 nm
# between their M6 pads, and the V7 cuts stand 80 nm apart on one M7
# pad, so that the cuts near a strap's middle carry its current in parallel.
# The V7 array repeats the kit's VIA78 on an M7 pad that ends 11 nm past the
# last cut, as the deck asks (V7.M7.EN.1): the via that pdngen generated for
# the 2.0 um strap ended its M7 pad flush with the end cuts, and the deck
# marked 420 of them. Each of the partition's 0.408 um straps takes three
# columns of stacks, at its centre and 0.192 um to either side, each 0.096 um
# past a multiple of 0.192 um, between two reserved M7 tracks. pdngen centres
# its vias on a strap and gives no such columns, so the stacks are drawn
# after it has run.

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

# the stacks over the partitions, in database units (nm): V5 cuts are 24 nm
# wide, V7 cuts 32 nm, and a V7 cut keeps 24 nm inside its M8 strap and 11 nm
# inside its M7 pad
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cut_pitch [ord::microns_to_dbu 0.096]
set cut_margin [ord::microns_to_dbu 0.104]
set column_pitch [ord::microns_to_dbu 0.192]
set column_offset [ord::microns_to_dbu 0.096]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set stacks 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set m8 {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend m8 [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "dta_slice"} {
      continue
    }
    set outline [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    foreach pin [[$master findMTerm $name] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          continue
        }
        if {$mirrored} {
          set left [expr {[$outline xMax] - [$shape xMax]}]
          set right [expr {[$outline xMax] - [$shape xMin]}]
        } else {
          set left [expr {[$outline xMin] + [$shape xMin]}]
          set right [expr {[$outline xMin] + [$shape xMax]}]
        }
        set bottom [expr {[$outline yMin] + [$shape yMin]}]
        set top [expr {[$outline yMin] + [$shape yMax]}]
        # free-track columns whose V5 cut lies on the strap
        set columns {}
        set x [expr {$column_offset + $column_pitch * ceil(double($left - $column_offset) / $column_pitch)}]
        for {} {$x + 12 <= $right} {set x [expr {$x + $column_pitch}]} {
          if {$x - 12 >= $left} {
            lappend columns [expr {int($x)}]
          }
        }
        foreach strap $m8 {
          lassign $strap low high
          if {$low < $bottom || $high > $top} {
            continue
          }
          set rows [expr {($high - $low - 2 * $cut_margin) / $cut_pitch + 1}]
          set first [expr {($low + $high) / 2 - ($rows - 1) * $cut_pitch / 2}]
          set cuts [expr {($high - $low - 2 * 24 - 32) / 80 + 1}]
          foreach x $columns {
            for {set row 0} {$row < $rows} {incr row} {
              set y [expr {$first + $row * $cut_pitch}]
              odb::dbSBox_create $swire $via56 $x $y STRIPE
              odb::dbSBox_create $swire $via67 $x $y STRIPE
              # the two vias' M6 pads are short of the layer's minimum area.
              # pdngen draws a 54 nm square, which needs 72 nm to the next
              # (the spacing of M6 over 33 nm wide), so each stack gets a pad
              # of the minimum width, 70 by 32 nm, which needs 32 nm
              odb::dbSBox_create $swire $m6 [expr {$x - 35}] [expr {$y - 16}] [expr {$x + 35}] [expr {$y + 16}] DRCFILL
            }
            # the V7 cuts on one M7 pad that runs the strap's width
            set y [expr {($low + $high) / 2 - ($cuts - 1) * 40}]
            for {set cut 0} {$cut < $cuts} {incr cut} {
              odb::dbSBox_create $swire $via78 $x [expr {$y + $cut * 80}] STRIPE
            }
            odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - 16}] [expr {$y - 27}] \
              [expr {$x + 16}] [expr {$y + ($cuts - 1) * 80 + 27}] STRIPE
            incr stacks
          }
        }
      }
    }
  }
}
puts "stacks over the partitions: $stacks"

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
