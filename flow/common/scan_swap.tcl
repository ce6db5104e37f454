read_db $::env(RESULTS_DIR)/floorplan.odb
source flow/$::env(DESIGN)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# mux-D scan flops of the same edge, drive and threshold
# the scan input shares the data net until the chains are stitched, so the
# flop behaves alike in both modes and no constant net reaches every flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}
puts "scan flops: $swapped"

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
  error "$plain flops have no scan twin"
}

report_design_area
write_db $results/scan.odb
write_def $results/scan.def
