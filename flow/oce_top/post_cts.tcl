# Timing repair after the clock tree

# Read the constraints again, now that the port budgets can count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Leave scan_en free, so that hold repair covers the shift paths as well
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
