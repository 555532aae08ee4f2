# Every signal net of the repair stage's database routed again along its guide, in a session
# of its own. In run T31 a second detailed_route in the repair's own session began with the
# 4,459 markers of the stopped first one and ended with exactly as many, and in run T29 the
# local route and the full route after it, both in that session, ended at 7,633.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_unrouted.odb 5_route.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_4_eco_reroute.odb
