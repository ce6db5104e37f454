read_db $::env(RESULTS_DIR)/pdn.odb
source flow/dta/setup.tcl
source flow/common/guide.tcl
source flow/common/place_steps.tcl
read_sdc constraints/dta$::env(GRADE).func.sdc
read_layout_margins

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

repair_placement
finish_placement
