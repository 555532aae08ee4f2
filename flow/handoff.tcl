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
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$mode.sdc
