read_db $::env(RESULTS_DIR)/stitch.odb
source flow/dta_slice/setup.tcl
read_sdc constraints/dta_slice$::env(GRADE).func.sdc

# clock wires are priced on M5, where the tree is routed, and not at the
# platform's default of 51 ohm/um
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# the tree builder gives every SRAM clock pin a leaf buffer of its own inside
# the register tree, so the macros stay connected here. Leaves drive 32
# registers at most: in the first full pass they drove up to 64, and one
# register read 63 ps of clock slew at the typical corner once routed,
# against sign-off's 60.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size 32 {*}$::env(CTS_ARGS)

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/dta_slice$::env(GRADE).func.sdc

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk_core

# setup and hold repair
repair_timing -setup -skip_pin_swap
repair_hold 4
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage -skew

write_db $results/clock.odb
write_def $results/clock.def
