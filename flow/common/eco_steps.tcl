source flow/common/route_steps.tcl

# the repairs run on the routed layout, and only the nets they touch are
# routed again. Extraction drops the router's patches from the database, so a
# round that changes no cell keeps the routed database as it was.
proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      lappend cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  lsort -stride 2 $cells
}

# slew repair, with the case on scan_en lifted so that its tree is included
proc repair_slew {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_en]
}

# extracted timing, then slew and setup repair
proc start_eco {} {
  global results platform corners cells_before

  # the parasitics go through a SPEF, read for each corner, because the
  # incremental route below would otherwise take the timer back to its estimates
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/route.spef
  remove_fillers
  global_route -start_incremental
  foreach name $corners {
    read_spef -corner $name $results/route.spef
  }
  report_worst_slack -max
  report_worst_slack -min

  set cells_before [cell_list]
  repair_slew
  repair_timing -setup -skip_pin_swap
}

# slew of the hold cells' nets, the changed nets routed, and final timing
proc finish_eco {top_layer {setup_after_legalizing 0}} {
  global results platform cells_before

  repair_slew
  detailed_placement
  global_route -end_incremental

  # at the top, slew repair once strung eight buffers on a partition's report
  # output, and the legalizer set them 60 um apart in two rows, so that the
  # path missed setup by 234.6 ps once routed. A level that asks for it has
  # setup repaired again on the legalized cells.
  if {$setup_after_legalizing} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -skip_pin_swap
    detailed_placement
    global_route -end_incremental
  }
  if {[cell_list] eq $cells_before} {
    puts "no cell changed: the routed database stands as the final one"
    foreach kind {odb def} {
      file copy -force $results/route.$kind $results/final.$kind
      file mtime $results/final.$kind [clock seconds]
    }
  } else {
    route_details $results/eco_drc.rpt $top_layer
    source flow/common/fill.tcl
    write_db $results/final.odb
    write_def $results/final.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $results/final.v

  # final timing
  report_stage -skew
}
