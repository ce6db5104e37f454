read_db $::env(RESULTS_DIR)/pdn.odb
source flow/dta/setup.tcl
source flow/common/guide.tcl
read_sdc constraints/dta.func.sdc

# transport stages along the data flow
# each slice's stages stand on its own route, from the crossbar to its event pins
# or from its report pins to the landing buffers, so no bus crosses the middle of
# the spine twice. The other units follow their pins, because a guide over the
# whole north end made legalization move cells by up to 238 um.
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set height [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set west [ord::dbu_to_microns [[[ord::get_db] findMaster dta_slice] getWidth]]
set east [expr {$width - $west}]
set middle [expr {$width / 2}]

guide_cells events0 [list $west 20 $middle 70] {u_ev_transport0.*}
guide_cells events1 [list $middle 20 $east 70] {u_ev_transport1.*}
guide_cells events2_first [list $west 80 $middle 125] {u_ev_transport2.first_* u_ev_transport2.u_first_gate*}
guide_cells events2_second [list $west 145 $middle 185] {u_ev_transport2.*}
guide_cells events3_first [list $middle 80 $east 125] {u_ev_transport3.first_* u_ev_transport3.u_first_gate*}
guide_cells events3_second [list $middle 145 $east 185] {u_ev_transport3.*}
guide_cells reports0_first [list $west 195 $middle 235] {u_rpt_transport0.first_* u_rpt_transport0.u_first_gate*}
guide_cells reports0_second [list $west 245 $middle 285] {u_rpt_transport0.*}
guide_cells reports1_first [list $middle 195 $east 235] {u_rpt_transport1.first_* u_rpt_transport1.u_first_gate*}
guide_cells reports1_second [list $middle 245 $east 285] {u_rpt_transport1.*}
guide_cells reports2 [list $west 330 $middle 380] {u_rpt_transport2.*}
guide_cells reports3 [list $middle 330 $east 380] {u_rpt_transport3.*}

global_placement -timing_driven -density 0.6

# a buffer at every input, which sign-off asks of each switching port
buffer_ports -inputs
keep_port_buffers

# scan_en is constant in the function mode, so its case is lifted while its
# tree is buffered with the rest. The slew margin covers the routed wires (four
# scan-enable pins of the slice were 3 ps over in the first full pass).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup repair
# pins are not swapped, so the logic stays as synthesized and easy to prove
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# supplies of the cells that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "unconnected supply pins: $unconnected"

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/place.v
