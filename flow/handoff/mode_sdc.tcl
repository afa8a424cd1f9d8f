# Constraints of one mode for hand-off

# Load both corners' libraries
source $::env(HANDOFF_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl

# Copy the sequential libraries without the clock gates' condition
# In shift mode the port budgets would otherwise count from the ungated registers alone.
source [file join [file dirname [file normalize [info script]]] .. scripts gate_condition.tcl]
foreach corner $::env(CORNERS) {
  drop_gate_condition [string toupper $corner]_LIB_FILES $::env(HANDOFF_WORK)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Annotate each corner with the extracted parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints as sign-off reads them, with the tree built
# The slice flow's switch leaves scan enable free for hold repair. Sign-off never sets it.
unset -nocomplain ::env(SLICE_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "handoff: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# Write them out with every port delay resolved
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)
puts "handoff: wrote $::env(HANDOFF_OUT_SDC)"
