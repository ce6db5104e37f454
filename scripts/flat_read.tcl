set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

source scripts/corner_libraries.tcl

# both levels linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dta

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# the top's hand-off constraints of the mode, as the chip reads them
# the flow writes them with the top's views, after the built tree: each port
# budget counts from the register whose clock arrival is the mean of the top's
# own registers, as at the top's sign-off. Its source constraints, read here,
# would take that mean over every register of the flat netlist, the
# partitions' too, and put the reference 69 ps later (release 1.0), which no
# level's sign-off or hand-off uses.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
