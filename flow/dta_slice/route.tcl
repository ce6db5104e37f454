read_db $::env(RESULTS_DIR)/clock.odb
# hold is repaired at the slow and fast corners together
set ::env(CORNERS) {SS FF}
source flow/dta_slice/setup.tcl
source flow/common/route_steps.tcl
set ::clock_tree_built 1
read_sdc constraints/dta_slice$::env(GRADE).func.sdc

# no M5 via onto a macro pin from above
# the macro pins are 24 nm stubs on M4 at the macro's edge. A via dropped from
# the M5 track just inside the edge puts its M4 pad inside the macro, beside
# its supply pin there: with the 0.408 um straps the router took that track over
# the pin edge of the state macros of way 1 and left two spacing violations
# that no further pass removed. A strip of M5 inside each macro's pin edge is
# closed to routing, so that the vias onto the pins stand outside the macro.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu 0.06]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$outline xMin]} {
      dict set edges west 1
    } elseif {[$pin xMax] == [$outline xMax]} {
      dict set edges east 1
    }
  }
  foreach edge [dict keys $edges] {
    if {$edge eq "west"} {
      set x1 [$outline xMin]
      set x2 [expr {$x1 + $strip}]
    } else {
      set x2 [$outline xMax]
      set x1 [expr {$x2 - $strip}]
    }
    odb::dbObstruction_create $block $m5 $x1 [$outline yMin] $x2 [$outline yMax]
  }
}

# global route
# the partition routes on M2 to M5 and keeps M1 for the cells and rails. About
# 1,030 nets cross the 32 um gap between the key macros on M2 and M4 alone, so
# no capacity is held back: the stock 0.25 leaves 798 tracks there.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.0
global_route -congestion_report_file $results/congestion.rpt -verbose

repair_global_routes

# detailed route
route_details $results/route_drc.rpt M5

finish_routing
