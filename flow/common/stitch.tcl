read_db $::env(RESULTS_DIR)/place.odb
source flow/$::env(DESIGN)/setup.tcl
read_sdc constraints/$::env(DESIGN)$::env(GRADE).func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]

# clock port behind a register, through clock gates and buffers
proc clock_root {net} {
  global roots
  set start $net
  while {![info exists roots($net)]} {
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      set roots($net) $port
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no source"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  set roots($start) $roots($net)
}

proc output_net {inst} {
  set pin [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return [$pin getNet]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# own chains
# a scan input that drives nothing starts a chain of this level, and its scan
# output is still tied low. The other scan ports already run through a partition.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $index
  } elseif {[[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] eq ""} {
    error "scan_out\[$index\] is not driven"
  }
}
set chains [lsort -integer $chains]
puts "own chains: [llength $chains] ([join $chains {, }])"

# registers in units
# the first stage of a synchronizer is always followed by its own second
# stage, so that no chain starts or ends between the two and the first stage
# drives nothing but the second.
set second_stage {
  {^(.*_sync)\.meta(\$.*)$} {\1.q\2}
  {^(.*_sync)\.stage(\$.*)$} {\1.rst_n\2}
}
set units {}
set paired {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "[$inst getName]: no falling-edge register is expected in a chain"
  }
  set name [$inst getName]
  set members [list $inst]
  foreach {pattern second} $second_stage {
    if {[regexp $pattern $name]} {
      set partner [$block findInst [regsub $pattern $name $second]]
      if {$partner eq "NULL"} {
        error "$name: no second stage"
      }
      lappend members $partner
      lappend paired [$partner getName]
    }
  }
  lappend units $members
}
set units [lmap unit $units {
  if {[llength $unit] == 1 && [[lindex $unit 0] getName] in $paired} {
    continue
  }
  set unit
}]

# clock domains
set core_units {}
set reg_units {}
foreach unit $units {
  set clocks [lsort -unique [lmap inst $unit {clock_root [[$inst findITerm CLK] getNet]}]]
  switch $clocks {
    clk_core {lappend core_units $unit}
    clk_reg {lappend reg_units $unit}
    default {error "[[lindex $unit 0] getName]: clocked by $clocks"}
  }
}
set flops [expr {[llength [join $core_units]] + [llength [join $reg_units]]}]
puts "scan registers: $flops, [llength [join $reg_units]] on clk_reg"

# order by clock branch and location
# where a level hangs its registers on several clock branches, each branch's
# registers follow one another, since a chain that hops between branches at
# every register needs hold cells at each hop (7,576 of them at the top).
# Within a branch, bands of 10 um from north to south, walked east and west
# in turn, are cut into chains of equal length, so each chain covers a
# compact strip.
# A level that sets ::stitch_by_clock_gate also keeps the registers behind
# one clock gate together within a branch, since the tree builds a subtree
# below each gate and a hop from one gate's registers to another's crosses
# the skew between the two subtrees.
set band [ord::microns_to_dbu 10.0]
set height [[$block getDieArea] yMax]
set by_gate [expr {[info exists ::stitch_by_clock_gate] && $::stitch_by_clock_gate}]
set branch_order {}
set gate_order {}
set keyed {}
foreach unit $core_units {
  set first [lindex $unit 0]
  set branch [expr {[llength [info procs clock_branch]] ? [clock_branch [$first getName]] : 0}]
  if {$branch ni $branch_order} {
    lappend branch_order $branch
  }
  set gate [expr {$by_gate ? [[[$first findITerm CLK] getNet] getName] : ""}]
  if {$gate ni $gate_order} {
    lappend gate_order $gate
  }
  lassign [$first getLocation] x y
  set row [expr {($height - $y) / $band}]
  lappend keyed [list [lsearch $branch_order $branch] [lsearch $gate_order $gate] $row \
    [expr {$row % 2 ? -$x : $x}] $unit]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
  [lsort -integer -index 3 $keyed]]]] {
  lindex $item 4
}]

# clk_reg registers lead the first chain, whose clk_core part then starts
# behind a lockup latch. The latch is open while clk_reg is low, so a bit
# launched on a clk_reg edge waits half a period and no skew between the two
# unbalanced trees can race it.
set length [expr {($flops + [llength $chains] - 1) / [llength $chains]}]
set chain_units {}
set current $reg_units
set count [llength [join $reg_units]]
foreach unit $ordered {
  if {$count + [llength $unit] > $length && [llength $chain_units] < [llength $chains] - 1} {
    lappend chain_units $current
    set current {}
    set count 0
  }
  lappend current $unit
  incr count [llength $unit]
}
lappend chain_units $current

# stitch
# the table lists each chain in shift order. Every scan register of the kit
# drives QN alone, so the chain inverts at each register, and inverted tells
# whether an element's output is the complement of the bit shifted in at the
# chain's scan input.
set table [open $results/scan_chains.tsv w]
puts $table [join {chain position element kind clock inverted} \t]
set latches 0
foreach index $chains members $chain_units {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer$index]
  [$input_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered$index]
  [$input_buffer findITerm Y] connect $previous
  place_near $input_buffer {*}[centre $in_port]
  $input_buffer setDoNotTouch 1

  set position 0
  set inverted 0
  set last_clock ""
  foreach inst [join $members] {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$last_clock eq "clk_reg" && $clock eq "clk_core"} {
      set latch [odb::dbInst_create $block $lockup scan_lockup$index]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      place_near $latch {*}[$last_inst getLocation]
      set previous [output_net $latch]
      puts $table [join [list $index $position [$latch getName] latch clk_reg $inverted] \t]
      incr position
      incr latches
    }
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $inst]
    set inverted [expr {!$inverted}]
    puts $table [join [list $index $position [$inst getName] register $clock $inverted] \t]
    incr position
    set last_clock $clock
    set last_inst $inst
  }

  # the port buffer that held the scan output low now drives it from the
  # chain, and the tie cell goes once nothing else uses it
  set out_net [$out_port getNet]
  set output_buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] was held by [$tie getName]"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $table [join [list $index $position "scan_out\[$index\]" port "" $inverted] \t]
  puts "chain $index: $position elements"
}

# partition chains
# each one runs between scan ports of this level through a partition, over
# buffers that repair may have added, and inverts as the partition's chain does.
proc reached {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ends {*}[reached [[$inst findITerm Y] getNet]]
    } else {
      lappend ends [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $ends
}

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index ni $chains} {
    foreach end [reached [$bterm getNet]] {
      set entry($end) $index
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
    continue
  }
  set inner [open build/[[$inst getMaster] getName]$::env(GRADE)/scan_chains.tsv]
  gets $inner
  while {[gets $inner line] >= 0} {
    lassign [split $line \t] inner_chain position element kind clock inverted
    if {$kind ne "port"} {
      continue
    }
    set pin "[$inst getName]/scan_in\[$inner_chain\]"
    set outer [reached [[$inst findITerm "scan_out\[$inner_chain\]"] getNet]]
    if {![info exists entry($pin)] || [list "scan_out\[$entry($pin)\]"] ne $outer} {
      error "$pin is not wired between scan_in and scan_out of one chain"
    }
    puts $table [join [list $entry($pin) 0 $pin partition clk_core 0] \t]
    puts $table [join [list $entry($pin) 1 [lindex $outer 0] port "" $inverted] \t]
  }
  close $inner
}
close $table
puts "lockup latches: $latches"

# supplies, scan enable tree and legal places for the new cells
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $results/stitch.odb
write_def $results/stitch.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/stitch.v
