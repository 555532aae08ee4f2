# resolved constraints of one mode on the final layout, for the hand-off:
#   make -C $FLOW_HOME DESIGN_CONFIG=... CORNERS=slow HANDOFF_MODE=func HANDOFF_DIR=... RUN_SCRIPT=$PWD/flow/handoff.tcl run
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# the flow leaves scan_en open in the functional constraints; the hand-off holds it at 0
unset -nocomplain ::env(SCAN_EN_FREE)
# Port budgets count from the register nearest the mean clock arrival, which the
# constraints look up only once the tree is marked as built, as in the flow after the tree.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
set sdc_file $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).$mode.sdc
if {$mode eq "shift"} {
  # OpenSTA disables a clock gate's rising clock arc once its SE is held at 1, so the
  # constraints would pick their reference registers among the ungated ones alone. They are
  # read with scan_en held on the scan flops' SE pins instead, and the case analysis goes
  # back on the port before they are written.
  set port_case {set_case_analysis 1 [get_ports scan_en]}
  set input [open $sdc_file]
  set text [read $input]
  close $input
  if {[string first $port_case $text] < 0} {
    utl::error FLW 960 "$sdc_file does not hold scan_en at 1 with '$port_case'"
  }
  set sdc_file $::env(RESULTS_DIR)/handoff_shift_read.sdc
  set output [open $sdc_file w]
  puts -nonewline $output [string map [list $port_case ""] $text]
  close $output
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  read_sdc $sdc_file
  unset_case_analysis $scan_enables
  set_case_analysis 1 [get_ports scan_en]
  puts "handoff: constraints read with scan_en held on [llength $scan_enables] scan flop pins"
} else {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$mode.sdc
