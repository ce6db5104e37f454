read_db $::env(ECO_START)
set ::env(CORNERS) {SS FF}
source flow/dta/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/dta.func.sdc
read_sdc constraints/dta.func_scan.sdc
set block [ord::get_db_block]

# cells and nets by name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lsort $pins
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# the source of a net through buffers, so that two buffered copies of one
# signal compare equal
proc source_net {net} {
  while {1} {
    set cell [driver $net]
    if {![string match BUF* [master_of $cell]]} {
      return $net
    }
    set net [pin_net $cell A]
  }
}

# the two-input gate in front of a register's D pin, split into the write
# data input (the QN of access_wdata[bit]) and the reset input
proc load_gate {register bit} {
  set gate [driver [pin_net $register D]]
  set data [pin_net [find_inst "u_reg_core.access_wdata\[$bit\]\$_DFF_P_"] QN]
  set inputs {}
  foreach pin {A B} {
    lappend inputs [pin_net $gate $pin]
  }
  set data_pin [lsearch -exact $inputs $data]
  if {$data_pin < 0} {
    error "eco: [$gate getName] in front of [$register getName] does not read access_wdata\[$bit\]"
  }
  set reset [lindex $inputs [expr {1 - $data_pin}]]
  dict create gate $gate kind [master_of $gate] data_pin [lindex {A B} $data_pin] reset [source_net $reset]
}

# registers and their load logic
# the register holds D and drives only QN, and the write data reaches the
# gate inverted from access_wdata's QN. So NOR2(data, reset) loads 0 in reset
# and NAND2(data, reset_n) loads 1, where reset_n is the inverse of reset.
set rate6 [find_inst {u_reg_core.pace_rate[6]$_DFF_P_}]
set rate8 [find_inst {u_reg_core.pace_rate[8]$_DFF_P_}]
set load6 [load_gate $rate6 6]
set load8 [load_gate $rate8 8]
puts "pace_rate\[6\]: [master_of $rate6], D from [dict get $load6 kind] [[dict get $load6 gate] getName]"
puts "pace_rate\[8\]: [master_of $rate8], D from [dict get $load8 kind] [[dict get $load8 gate] getName]"
if {![string match NOR2x* [dict get $load6 kind]] || ![string match NAND2x* [dict get $load8 kind]]} {
  error "eco: pace_rate\[6\] and \[8\] are not loaded by a NOR2 and a NAND2"
}
set reset [dict get $load6 reset]
set reset_gate [driver [dict get $load8 reset]]
if {![string match INV* [master_of $reset_gate]] || [source_net [pin_net $reset_gate A]] ne $reset} {
  error "eco: the NAND2's reset input is not the inverse of the NOR2's"
}
set nand [dict get $load8 gate]
if {[loads [pin_net $nand Y]] ne [list "[$rate8 getName]/D"]} {
  error "eco: [$nand getName] drives more than pace_rate\[8\]"
}

# a gate that already loads bit 8 with 0 in reset
# another register's bit 8 that resets to 0 has the NOR2 that pace_rate[8]
# needs, and the NAND2 freed from bit 8 gives bit 6 its reset value of 1
set data8 [pin_net [find_inst {u_reg_core.access_wdata[8]$_DFF_P_}] QN]
set nor8 ""
foreach iterm [$data8 getITerms] {
  set cell [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match NOR2x* [master_of $cell]]} {
    continue
  }
  set other [pin_net $cell [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  if {[source_net $other] eq $reset} {
    set nor8 $cell
    break
  }
}
if {$nor8 eq ""} {
  error "eco: no NOR2 of access_wdata\[8\] and the reset"
}
puts "bit 8 with 0 in reset: [master_of $nor8] [$nor8 getName], loads [loads [pin_net $nor8 Y]]"

# timing into the two registers
proc report_register_paths {registers} {
  foreach register $registers {
    set pin [sta::find_pin "[$register getName]/D"]
    report_checks -to $pin -path_delay max -digits 1
    report_checks -to $pin -path_delay min -digits 1
  }
}

# timing on the extraction of the layout as it stands
proc report_extracted {registers spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach name $corners {
    read_spef -corner $name $spef
  }
  file delete $spef
  report_register_paths $registers
  report_worst_slack -max
  report_worst_slack -min
}
report_extracted [list $rate6 $rate8] $results/start.spef

# rewiring
# only pins move: every cell stays in its place, and the nets whose pins
# change lose their wires and are routed again
set data6 [pin_net [find_inst {u_reg_core.access_wdata[6]$_DFF_P_}] QN]
set changes [list \
  [list $rate8 D [pin_net $nor8 Y]] \
  [list $nand [dict get $load8 data_pin] $data6] \
  [list $rate6 D [pin_net $nand Y]]]
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set moved_from {}
foreach change $changes {
  lassign $change inst pin net
  set iterm [$inst findITerm $pin]
  lappend moved_from [[$iterm getNet] getName]
  puts [format "%s/%s: %s -> %s" [$inst getName] $pin [[$iterm getNet] getName] [$net getName]]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental

# wires of every other net, fixed while the router runs
# the router also rewrites wires that it did not route, and once took a V6
# cut off each of the H-tree's second M7 wires (they are added after the
# routing of release 1.1, flow/dta/twins.tcl)
set changed {}
foreach change $changes {
  lassign $change inst pin net
  lappend changed [$net getName]
}
lappend changed {*}$moved_from
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
    continue
  }
  lappend held $net [$net getWireType]
  $net setWireType FIXED
}

detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set file [open $results/eco_drc.rpt]
set left [regexp -all {violation type} [read $file]]
close $file
if {$left} {
  error "eco: $left routing violations left"
}

foreach {net type} $held {
  $net setWireType $type
}
puts "nets routed: [lsort -unique $changed]"
drt::check_drc -output_file $results/eco_check.rpt
set file [open $results/eco_check.rpt]
set left [regexp -all {violation type} [read $file]]
close $file
if {$left} {
  error "eco: the router's checker found $left markers after the wires went back"
}

# the ECO's database, netlist and timing
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $results/final.v
report_extracted [list $rate6 $rate8] $results/final.spef
report_stage
