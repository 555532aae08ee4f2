# Parasitics of the routed database for the repair in flow/eco.tcl. Extraction drops the
# router's patches from the database in memory, so it runs in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_extract.spef
