# the clk_core H-tree from the south clock pin to one tap at each partition's
# clock pin. Every figure comes from the database, so an outline change needs
# no edit here.

set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]

# outline and clock pin
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre_x [expr {$width / 2}]
set centre_y [expr {$height / 2}]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
if {abs($pin_x - $centre_x) > 0.5 || $pin_y > 0.5} {
  error "htree: clk_core stands at ($pin_x, $pin_y) um, not at the middle of the south edge"
}

# partition clock pins
# a partition is a block with a clk_core pin of its own
set htree_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm clk_core]
  if {![[$inst getMaster] isBlock] || $iterm eq "NULL"} {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set box [$iterm getBBox]
  dict set htree_pins [$inst getName] [list $iterm \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[dict size $htree_pins] != 4} {
  error "htree: [dict size $htree_pins] partition clock pins, where the tree has four taps"
}

# mirror symmetry
# the four pins must stand at the corners of a rectangle centred on the die,
# so that the trunk, bar and legs give every tap the same wire
set pin_spots {}
dict for {name pin} $htree_pins {
  lassign $pin iterm x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set level [expr {$y < $centre_y ? "south" : "north"}]
  if {[dict exists $pin_spots $side $level]} {
    error "htree: two partition clock pins at the $level $side"
  }
  dict set pin_spots $side $level [list $name $x $y]
}
proc spot {side level index} {
  global pin_spots
  lindex [dict get $pin_spots $side $level] $index
}
foreach {what offset} [list \
    "south pins about the vertical axis" [expr {[spot west south 1] + [spot east south 1] - 2 * $centre_x}] \
    "north pins about the vertical axis" [expr {[spot west north 1] + [spot east north 1] - 2 * $centre_x}] \
    "west pins about the horizontal axis" [expr {[spot west south 2] + [spot west north 2] - 2 * $centre_y}] \
    "east pins about the horizontal axis" [expr {[spot east south 2] + [spot east north 2] - 2 * $centre_y}] \
    "south pins in height" [expr {[spot west south 2] - [spot east south 2]}] \
    "west pins in x" [expr {[spot west south 1] - [spot west north 1]}]] {
  if {abs($offset) > 0.3} {
    error "htree: the partition clock pins are not mirrored: the $what are [format %.3f $offset] um off"
  }
}
set tap_south [spot west south 2]
set tap_north [spot west north 2]
set pin_west [spot west south 1]
set pin_east [spot east south 1]

# reserved M7 tracks
# the trunk and the legs run on M7 between the tracks that the floorplan holds
# for the chip's through-buses; their buffers stand at the middle of the free
# track pair nearest each wanted point
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] < 2} {
  error "htree: no reserved M7 tracks found"
}

# M7 shapes of the power grid
# the spine's M5 straps climb to the M8 mesh through via stacks with M7
# landings every few microns, and a leg laid over one of them was pushed off
# its pair by up to 2.4 um (flow of commit c95067e, east leg over the strap at
# 169.824 um), so a pair counts as free only clear of every such landing
set grid_m7 {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$sbox getTechLayer] eq $m7}]
      }
      if {$on_m7} {
        lappend grid_m7 [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set grid_m7 [lsort -unique $grid_m7]
proc free_pair_middle {x} {
  global reserved grid_m7 m7
  set want [ord::microns_to_dbu $x]
  set reach [expr {[$m7 getPitch] / 2 + [$m7 getWidth] / 2 + [ord::microns_to_dbu 0.1]}]
  set best {}
  foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] {
    set middle [expr {($left + $right) / 2}]
    if {$best ne "" && abs($middle - $want) >= abs($best - $want)} {
      continue
    }
    set clear 1
    foreach span $grid_m7 {
      lassign $span x1 x2
      if {$x1 < $middle + $reach && $x2 > $middle - $reach} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $middle
    }
  }
  if {$best eq ""} {
    error "htree: no free M7 track pair clear of the grid"
  }
  ord::dbu_to_microns $best
}
set trunk_x [free_pair_middle $centre_x]
set leg_inset 3.0
set leg_west [free_pair_middle [expr {$pin_west + $leg_inset}]]
set leg_east [free_pair_middle [expr {$pin_east - $leg_inset}]]
puts "htree: reserved M7 tracks [llength $reserved], trunk at $trunk_x um, legs at $leg_west and $leg_east um"

# buffers of the tree
# each buffer is centred on its point and fixed. SLVT buffers keep the tree
# within the insertion limit.
set tree_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
proc tree_buffer {name x y {status FIRM}} {
  global block tree_buffer row_height site_width
  set inst [odb::dbInst_create $block $tree_buffer $name]
  set left [expr {round(([ord::microns_to_dbu $x] - [$tree_buffer getWidth] / 2.0) / $site_width) * $site_width}]
  set row [expr {int([ord::microns_to_dbu $y] / $row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $left [expr {$row * $row_height}]
  $inst setPlacementStatus $status
  return $inst
}
proc tree_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set htree_root [tree_buffer clock_root $trunk_x [expr {$pin_y + 1.0}]]
set htree_trunk [tree_buffer clock_trunk $trunk_x [expr {$centre_y / 2}]]
set htree_centre [tree_buffer clock_centre $trunk_x $centre_y]
set bar_west [tree_buffer clock_bar_west $leg_west $centre_y]
set bar_east [tree_buffer clock_bar_east $leg_east $centre_y]
set htree_taps {}
foreach side {west east} x [list $leg_west $leg_east] {
  foreach level {south north} y [list $tap_south $tap_north] {
    dict set htree_taps ${side}_$level [tree_buffer clock_tap_${side}_$level $x $y]
  }
}

# nets of the tree
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
[$htree_root findITerm A] connect $port_net
tree_net clock_trunk_south $htree_root [list [$htree_trunk findITerm A]]
tree_net clock_trunk_north $htree_trunk [list [$htree_centre findITerm A]]
set htree_bar [tree_net clock_bar $htree_centre [list [$bar_west findITerm A] [$bar_east findITerm A]]]
set htree_legs {}
foreach side {west east} bar [list $bar_west $bar_east] {
  dict set htree_legs $side [tree_net clock_leg_$side $bar \
    [list [[dict get $htree_taps ${side}_south] findITerm A] [[dict get $htree_taps ${side}_north] findITerm A]]]
}
set htree_partitions {}
dict for {side levels} $pin_spots {
  dict for {level spot} $levels {
    set name [lindex $spot 0]
    set iterm [lindex [dict get $htree_pins $name] 0]
    tree_net clock_$name [dict get $htree_taps ${side}_$level] [list $iterm]
    dict set htree_partitions $name ${side}_$level
  }
}

# wire rules
# the bar is one 0.160 um M6 wire at 0.072 um spacing, the widest rule that the
# kit allows next to a minimum wire. No rule can give the trunk and legs the
# two joined M7 wires of the plan, so they keep the default rule. While the top
# is routed, an obstruction of one wire's width holds the east track of every
# free pair within 3 um of the trunk and of each leg, along its length, so
# that wherever the router lays them there, the track beside them stays free.
# The second wire goes onto it once routing is done (flow/dta/twins.tcl).
# Three other ways were tried on the flow of commit c95067e:
# - a spacing rule of one track on M7 kept the router off M7 altogether,
#   since the reserved tracks stand one track away, and the trunk went onto M5;
# - with only the east track of the buffers' own pair held, the router laid
#   the trunk 0.4 to 0.5 um west of that pair, and other nets took most of the
#   tracks beside it (a second wire along 230 of 666 um);
# - with every free track within 1 um held but the west one of the buffers'
#   pair, the global router, short of room there, sent the legs 1.1 to 2.4 um
#   aside (355 of 633 um).
create_ndr -name clock_bar_rule -width {M6 0.160} -spacing {M6 0.072}
assign_ndr -ndr clock_bar_rule -net clock_bar
set held_width [$m7 getWidth]
set pitch [$m7 getPitch]
set window [ord::microns_to_dbu 3.0]
foreach x [list $trunk_x $leg_west $leg_east] y1 [list $pin_y $tap_south $tap_south] \
    y2 [list $centre_y $tap_north $tap_north] {
  set want [ord::microns_to_dbu $x]
  foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] {
    set middle [expr {($left + $right) / 2}]
    if {abs($middle - $want) > $window} {
      continue
    }
    set track [expr {$middle + $pitch / 2}]
    odb::dbObstruction_create $block $m7 [expr {$track - $held_width / 2}] [ord::microns_to_dbu $y1] \
      [expr {$track + $held_width / 2}] [ord::microns_to_dbu $y2]
  }
}
