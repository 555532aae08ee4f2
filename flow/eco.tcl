# Electrical repair on the routed database, with the parasitics that flow/eco_extract.tcl
# extracted from it: buffers where slew, capacitance or fanout is over the limit, and hold,
# then the nets at the changed cells routed again. Reads 5_3_fillcell.odb and writes
# 5_route.odb, so that a rerun starts from the router's result again. A local route that
# leaves violations writes 5_4_eco_unrouted.odb instead, for flow/eco_reroute.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Loading does not bar the cells that the flow's stages bar, and run P10 put two HB1xp67
# on a scan chain.
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_extract.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells, places and masters before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# The repair above sharpens the scan enable's slew, and in run P10 scan_en then missed hold
# at its SE pins in func mode by up to 2.8 ps at FF. Hold is repaired here on the same
# parasitics, to the routed repair's own margin.
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells may move. In run P8 legalization moved their neighbours as
# well, 467 nets lost their wires for 10 buffers, and routing them again met 2,737 violations.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, moved or resized cells, and the boxes of those cells
set touched [dict create]
set boxes {}
set margin [expr {[$block getDbUnitsPerMicron] / 5}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 971 "[dict size $touched] nets on [llength $boxes] new, moved or resized cells"

global_route -end_incremental

# nothing to route when repair changed no cell, and the router's report stands for this stage
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![dict size $touched]} {
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $report
} else {
  # Only the touched nets and those with M1 or M2 wires under the changed cells are routed
  # first. Run P15 did so and was left with 777 violations after the 64th pass, so a local
  # route that has not ended clean after eight passes gives way to a full one.
  source $::env(FLOW_DIR)/local_route.tcl
  set neighbours [nets_under $boxes $touched]
  set blocked [blocked_nets $touched]
  utl::info FLW 972 "[dict size $neighbours] nets with M1 or M2 wires under those cells and\
    [dict size $blocked] nets on pins that stopped an earlier run;\
    [expr {[dict size $touched] + [dict size [dict merge $neighbours $blocked]]}] nets routed again"
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
    }
  }
  set left [route_nets [concat [dict values $touched] [dict values [dict merge $neighbours $blocked]]] $report 8]

  # Every signal net is routed again along its guide, with the tree's rules back in place, in
  # a session of its own (flow/eco_reroute.tcl). Runs P8 and P9 routed only the touched nets:
  # new cells sat under wires of nets that had no guide and could not move, and about 670
  # spacing violations on M1 and M2 stayed.
  if {$left} {
    utl::warn FLW 974 "$left violations after the local route; every signal net is routed again"
    foreach {net rule} $rules {
      $net setNonDefaultRule $rule
    }
    set unguided 0
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
      }
    }
    utl::info FLW 975 "wires of $destroyed nets destroyed, $unguided connected nets without a guide"
    if {$unguided} {
      utl::error FLW 973 "$unguided nets have no guide to be routed along"
    }
    write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
    exit
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_4_eco.odb
