set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

# libraries of one corner
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $libraries/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $libraries/$macro.lib
}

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
