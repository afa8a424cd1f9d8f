# Final timing by mode and corner

# Load the routed top with both corners' libraries
source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ODB)

# Read the mode's constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
set_propagated_clock [all_clocks]

# Annotate each corner with the extracted parasitics
# The stock final report reads the SPEF once, which leaves the fast corner's hold a few
# picoseconds off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_SPEF)
}

# Report setup and hold at each corner
puts "Mode $::env(TOP_MODE)"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check name} {max setup min hold} {
    puts [format "%s %s: %s worst slack %.1f ps, total negative slack %.1f ps" $::env(TOP_MODE) $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
  }
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
