source flow/common/cells.tcl

read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
