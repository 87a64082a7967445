source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# EXTRACTION FOR THE ECO
# This session writes no database, since extraction changes the routed wires it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
puts "Extraction done: $::env(RESULTS_DIR)/5_4_eco.spef"
