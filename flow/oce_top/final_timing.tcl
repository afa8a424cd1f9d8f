# Final timing by mode and corner

# Load the routed top with one corner's libraries
# With several corners in one session, the port budgets would count from the register nearest the
# mean arrival at all of them. Sign-off times one corner a session, and so does this script.
source $::env(TOP_VARS)
set ::env(CORNERS) $::env(TOP_CORNER)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl

# Copy the sequential libraries without the clock gates' condition
source [file join [file dirname [file normalize [info script]]] .. scripts gate_condition.tcl]
drop_gate_condition [string toupper $::env(TOP_CORNER)]_LIB_FILES $::env(OBJECTS_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ODB)

# Annotate the corner with the extracted parasitics
# The constraints measure the registers' mean clock arrival as they are read, so the parasitics
# come first, as in sign-off.
set corner $::env(TOP_CORNER)
read_spef -corner $corner $::env(TOP_SPEF)

# Read the mode's constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
set_propagated_clock [all_clocks]

# Report setup and hold, and the register that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "Port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
puts "Mode $::env(TOP_MODE), corner $corner"
set scene [sta::find_scene $corner]
foreach {check name} {max setup min hold} {
  puts [format "%s %s: %s worst slack %.1f ps, total negative slack %.1f ps" $::env(TOP_MODE) $corner $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
