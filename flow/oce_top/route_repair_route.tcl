# Detailed route of the repaired top

# Read the repaired and legalized database, whose changed nets have new guides and no wires
source $::env(TOP_VARS)
read_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
source [file join [file dirname [file normalize [info script]]] route_reserve.tcl]
set block [ord::get_db_block]

# Route the changed nets
# The router can stop with DRT-1231 on a pin of an unchanged net whose access a new neighbour
# blocks. That net's wire is then destroyed too and the route repeated.
set attempt 1
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt \
    -droute_end_iter $::env(TOP_REPAIR_ROUTE_PASSES) -verbose 1} message]} {
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "Route repair: detailed route failed: $message"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Route repair: detailed route failed on $pin_name, which has no net: $message"
  }
  set net [$iterm getNet]
  puts "Route repair: DRT-1231 at $pin_name, routing [$net getName] again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr attempt
}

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
