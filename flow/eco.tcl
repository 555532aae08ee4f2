# Electrical repair on the routed database, with the parasitics that flow/eco_extract.tcl
# extracted from it: buffers where slew, capacitance or fanout is over the limit, then only the
# touched nets routed again. Reads 5_3_fillcell.odb and writes 5_route.odb, so that a rerun
# starts from the router's result again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_extract.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# every net on a new, moved or resized cell loses its wires and is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "[dict size $touched] nets to route again"

global_route -end_incremental

# The router routes every net that has a guide: only the touched nets keep theirs.
set kept 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    incr kept
  } else {
    $net clearGuides
  }
}
utl::info FLW 972 "guides kept on $kept nets"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_4_eco.odb
