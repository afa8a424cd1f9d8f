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
file delete $::env(REPORTS_DIR)/5_4_repair_drc.rpt
route_detail [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter $::env(TOP_REPAIR_ROUTE_PASSES) -verbose 1]

# Count the violations that the route left
# The router writes its report whenever it routes, an empty one for none, so a missing report
# stops the stage.
proc top_route_violations {report_file} {
  if {![file exists $report_file]} {
    error "Route repair: no route report $report_file"
  }
  set report [open $report_file]
  set text [read $report]
  close $report
  return [regexp -all -line {^\s*violation type:} $text]
}
set violations [top_route_violations $::env(REPORTS_DIR)/5_4_repair_drc.rpt]
puts "Route repair: detailed route left $violations violations"

# Route the whole top again from its guides where the changed nets' route stalls
# Build u's first round stalled at 198 violations, and the release build's first round (325 cells
# added, 694 nets routed again) at 311 from its fourth pass to its sixteenth. Destroying the wires
# of the 215 nets at those violations and routing them again gave the same 311, twice, since the
# unchanged wires around them stayed where they were: spacing and shorts against the rails and
# against old nets near the new cells, most of them at the west pin edge. With every signal
# wire destroyed, the guides kept, the router works the whole top as its first route did, which
# converged to none (R22).
if {$violations > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Route repair: $violations violations left, the wires of all $cleared signal nets destroyed, the top routed again from its guides"
  file delete $::env(REPORTS_DIR)/5_4_repair_drc.rpt
  route_detail [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  set violations [top_route_violations $::env(REPORTS_DIR)/5_4_repair_drc.rpt]
  puts "Route repair: the whole route left $violations violations"
}
if {$violations > 0} {
  error "Route repair: the detailed route left $violations violations"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_repair.odb
check_placement
