source flow/common/cells.tcl
source flow/common/reports.tcl

foreach name $corners {
  read_corner_liberty $name $platform/lib/NLDM/fakeram_256x128.lib
  read_corner_liberty $name $platform/lib/NLDM/fakeregfile_128x64.lib
}

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
