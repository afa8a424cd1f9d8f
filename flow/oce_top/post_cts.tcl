# Clock tree completion and timing repair

# Read the constraints again, now that the port budgets can count from the tree's mean arrival
# The flow leaves scan_en free, so that hold repair covers the shift paths as well.
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc $::env(TOP_SDC)
# Release scan_en, which the placement's constraints still hold at 0, since read_sdc only adds to
# them. Held, its nets are constants, and repair left the local gates' scan enables on the nets
# of their originals (R8: 70 loads on one buffer, 1.72 ns).
unset_case_analysis [get_ports scan_en]

# Split the tree's long wires, then hang the macros on the tree and balance it against the slices
source [file join [file dirname [file normalize [info script]]] clock_wires.tcl]
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1

# Order the scan chains by clock leaf
source [file join [file dirname [file normalize [info script]]] .. scripts scan_leaf_stitch.tcl]

# Repair slews and loads
estimate_parasitics -placement
repair_design_helper

# Free the kit's hold buffers for timing repair
# The platform bars every *xp* cell, the HB delay cells among them. Hold at the ports, which may
# change at the clock's mean arrival, then took 17,319 plain buffers, two thirds of the cells
# within 10 um of the west pin edge, and detailed routing could not clear that edge (R8). They
# are freed after the slew repair, which would otherwise buffer long wires with them (83 of 85
# buffers in build t's second routed repair round).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
