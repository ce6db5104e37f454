source flow/common/cells.tcl
source flow/common/reports.tcl

# the partition's own view for each corner
foreach name $corners {
  read_corner_liberty $name $platform/lib/NLDM/fakeregfile_64x64.lib
  read_corner_liberty $name build/dta_slice$::env(GRADE)/[dict get {SS dta_slice.lib TT dta_slice_typical.lib FF dta_slice_fast.lib} $name]
}

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# clock branch of a spine register: the transport registers that serve one
# partition hang on that partition's branch, all else on the central one
# (specification, Clocking). The landing buffers were on the partitions'
# branches at first, and their paths into the report queue, which cross to
# the central branch, missed setup by 8.9 ps and hold by 1.7 ps at sign-off.
proc clock_branch {name} {
  if {[regexp {^u_(ev|rpt)_transport([0-3])[.]} $name -> link slice]} {
    return $slice
  }
  return centre
}

# the scan stitch keeps the registers behind one clock gate together: with
# chains that only followed the branches and bands of location, hold cells
# were 8.2% of the top's cell area, 6.8% with this
set ::stitch_by_clock_gate 1

# a grade's layout margins, which sign-off does not read
proc read_layout_margins {} {
  set file constraints/dta$::env(GRADE).flow.sdc
  if {[file exists $file]} {
    read_sdc $file
  }
}
