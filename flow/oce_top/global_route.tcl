# Global route of the top

# The stock stage routes again after each repair and stops on any overflow there (GRT-0116 and
# GRT-0232), so this stage keeps its own order: route, repair once on the routed estimate, and
# route the changed nets again.
source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [file normalize [info script]]] route_reserve.tcl]

# Route, and stop on any overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Read the constraints as the tree's repair did
# The scan enable stays free, so that shift paths are repaired as well.
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed estimate
proc top_report_slack {stage} {
  puts "Global route, $stage:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
estimate_parasitics -global_routing
top_report_slack "before repair"

# Repair on the routed estimate
# After the tree the estimate came from placement, and the routed top then missed setup by
# 155.8 ps at SS on long nets from the formatter's skid buffer to the scheduler and hold by
# 30.4 ps on the recovery inputs (build s). Setup is repaired 10 ps past zero, for the difference
# between this estimate and the extracted wires. Pin swaps, cloning and buffer removal stay out,
# as in the routed repair.
global_route -start_incremental
# The HB delay cells are freed for hold alone, after the slew repair, which would otherwise
# buffer long wires with them.
repair_design_helper
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect

# Time the repaired estimate
estimate_parasitics -global_routing
top_report_slack "after repair"

# Save the guides and the database for detailed routing
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
