# timing view of one corner and the abstract LEF of a hardened level, run once a corner:
#   make -C $FLOW_HOME DESIGN_CONFIG=... CORNERS=slow RUN_SCRIPT=$PWD/flow/write_views.tcl run
# With several corners loaded, every view got the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 961 "write_views.tcl takes one corner, not '$corner'"
}
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
lassign [find_sdc_file $stem.odb] stage sdc_file

# write_timing_model adds the clock port's driving cell to every arc: the view is
# written from the constraints without it
set view_sdc ${stem}_view.sdc
set input [open $sdc_file r]
set output [open $::env(RESULTS_DIR)/$view_sdc w]
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output

load_design $stem.odb $view_sdc
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# views of an early stage go to a folder of their own, so that they never stand in for
# the final ones
set views_dir [expr {[env_var_exists_and_non_empty VIEWS_DIR] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $views_dir
write_timing_model -scene $corner $views_dir/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
