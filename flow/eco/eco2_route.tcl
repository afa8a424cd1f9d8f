# ECO 2: detailed route and fill

# Read the placed ECO database, whose changed nets have new guides and no wires
source $::env(TOP_VARS)
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source [file join $::env(ECO_TOP_FLOW_DIR) route_reserve.tcl]
set block [ord::get_db_block]

# Route the changed nets
# As in the base's routed repair, a DRT-1231 on an unchanged net's pin destroys that net's wire
# too and the route is repeated.
source [file join $::env(ECO_TOP_FLOW_DIR) .. eco eco_steps.tcl]
route_detail [list -output_drc $::env(REPORTS_DIR)/5_2_eco2_drc.rpt -droute_end_iter $::env(TOP_REPAIR_ROUTE_PASSES) -verbose 1]

# Repair antennas on the rerouted nets and route their diodes
# Rerouted long nets can break the antenna rule again, so the check and route repeat up to three times.
for {set round 1} {$round <= 3} {incr round} {
  check_antennas
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco2_drc.rpt \
    -droute_end_iter $::env(TOP_REPAIR_ROUTE_PASSES) -verbose 1
}

check_antennas
puts "ECO 2: [ant::antenna_violation_count] antenna violations left"

# Count the violations that the route left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_2_eco2_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_2_eco2_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO 2: detailed route left $violations violations"

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
