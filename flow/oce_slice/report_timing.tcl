# Placed slice timing

# Load the flow's settings, both corners and the database
source $::env(SLICE_VARS)
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SLICE_ODB)
puts "Timing $::env(SLICE_ODB) against $::env(SLICE_SDC)"
read_sdc $::env(SLICE_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Summarize setup at SS and hold at FF
foreach {corner check name} {slow max setup fast min hold} {
  set scene [sta::find_scene $corner]
  puts [format "%-4s %-5s worst slack %7.1f ps, total negative slack %9.1f ps" $corner $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
}

# Report the worst setup paths at SS, one for each endpoint
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
