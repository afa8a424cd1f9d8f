# Detailed route of the repaired top

# Read the repaired and legalized database, whose changed nets have new guides and no wires
source $::env(TOP_VARS)
read_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
source [file join [file dirname [file normalize [info script]]] route_reserve.tcl]
set block [ord::get_db_block]

# Route the changed nets
# The router can stop with DRT-1231 on a pin of an unchanged net whose access a new neighbour
# blocks. route_detail then destroys the wires of that cell's nets and routes again. The error's
# own message carries only its code, so the pin is read from the router's output (build t's
# second round stopped on rcv_skid/second_data[45]/SE).
source [file join [file dirname [file normalize [info script]]] .. eco eco_steps.tcl]
route_detail [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter $::env(TOP_REPAIR_ROUTE_PASSES) -verbose 1]

# Count the violations that the route left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_repair_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_4_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Route repair: detailed route left $violations violations"

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_repair.odb
check_placement
