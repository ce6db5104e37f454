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

# the port budgets follow the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc constraints/dta.$mode.sdc
if {$mode eq "func"} {
  read_sdc constraints/dta.func_scan.sdc
}
set_propagated_clock [all_clocks]
