source flow/common/cells.tcl

# the partition's own view for each corner
foreach name $corners {
  read_corner_liberty $name $platform/lib/NLDM/fakeregfile_64x64.lib
  read_corner_liberty $name build/dta_slice/[dict get {SS dta_slice.lib TT dta_slice_typical.lib FF dta_slice_fast.lib} $name]
}

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
