# Constraints after the clock tree

# Read the SDC again now that the tree is built, so that every port budget counts from the
# registers' mean clock arrival, then repair against it.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
