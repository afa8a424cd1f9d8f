# Extraction of the routed top

# Read the database with the kit's layer and via resistance, which sign-off's extraction also sets
# The libraries give the units that the resistance is set in.
source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Extract once for both corners
# The kit has one set of extraction rules, and sign-off reads the same file at each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_SPEF)

# The netlist of the same database, for the round's flat timing across the levels
write_verilog [file rootname $::env(TOP_SPEF)].v
