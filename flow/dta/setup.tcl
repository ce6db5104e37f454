source flow/common/cells.tcl

read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty build/dta_slice/dta_slice.lib

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
