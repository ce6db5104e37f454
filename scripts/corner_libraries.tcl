# libraries of one corner
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $libraries/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $libraries/$macro.lib
}
