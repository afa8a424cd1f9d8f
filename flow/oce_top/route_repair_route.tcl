# Detailed route of the repaired top

source $::env(TOP_VARS)
set script [file normalize [info script]]
set flow_dir [file dirname $script]
set placed $::env(RESULTS_DIR)/5_4_repair_placed.odb
set repaired $::env(RESULTS_DIR)/5_4_repair.odb
set stalled $::env(RESULTS_DIR)/5_4_repair_stalled.txt
set drc_report $::env(REPORTS_DIR)/5_4_repair_drc.rpt

# Run each route in a process of its own
# Where the changed nets' route stalls, the whole top is routed again from the placed database.
# Build u's first round stalled at 198 violations, and the release build's first round (325 cells
# added, 694 nets routed again) at 311 from its fourth pass to its sixteenth. Destroying the wires
# of the 215 nets at those violations and routing them again gave 311 each time, and so did every
# signal wire destroyed in the same session (312, 64 passes). The same placed database, every
# signal wire destroyed in a session of its own, routed to none in seven passes (R22). This
# driver loads no design, so the route's process has the memory to itself.
# The changed nets' route costs as much as the whole route's first passes, since the router's
# pin access and first two passes visit the whole top whatever the number of changed nets (11.5
# and 11.4 minutes at 8 threads in the release build's second round), and it stalled in each of
# the release build's four rounds so far (311, 307 and 545 violations, each from its fourth pass
# on), each time followed by the whole route, which converged (R22, R23). The rounds of the base
# therefore route the whole top at once. A round that mends shift's hold alone
# (TOP_REPAIR_HOLD_ONLY, the B0 top's) tries the changed nets first, since its ECO keeps the
# base's wires where it can. TOP_REPAIR_ROUTE_STEPS, where set, names the steps.
if {[info exists ::env(TOP_REPAIR_ROUTE_STEPS)]} {
  set route_steps $::env(TOP_REPAIR_ROUTE_STEPS)
} elseif {[info exists ::env(TOP_REPAIR_HOLD_ONLY)] && $::env(TOP_REPAIR_HOLD_ONLY) eq "1"} {
  set route_steps {changed whole}
} else {
  set route_steps {whole}
}
foreach step $route_steps {
  if {$step ni {changed whole}} {
    error "Route repair: unknown route step $step in TOP_REPAIR_ROUTE_STEPS"
  }
}
if {![info exists ::env(TOP_REPAIR_ROUTE_STEP)]} {
  file delete $repaired $stalled
  foreach step $route_steps {
    set ::env(TOP_REPAIR_ROUTE_STEP) $step
    set log $::env(LOG_DIR)/5_4_repair_route_$step.log
    puts "Route repair: route of the $step nets, log $log"
    exec openroad -no_init -exit -threads [ord::thread_count] -log $log $script >@ stdout 2>@ stderr
    if {[file exists $repaired] || ![file exists $stalled]} {
      break
    }
  }
  if {![file exists $repaired]} {
    error "Route repair: no routed database $repaired"
  }
  exit
}

# Read the repaired and legalized database, whose changed nets have new guides and no wires
set step $::env(TOP_REPAIR_ROUTE_STEP)
read_db $placed
source [file join $flow_dir route_reserve.tcl]
set block [ord::get_db_block]

# Destroy every signal wire for the whole route, keeping the guides
if {$step eq "whole"} {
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
  puts "Route repair: the wires of all $cleared routed signal nets destroyed, the top routed again from its guides"
  set passes $::env(DETAILED_ROUTE_END_ITERATION)
} else {
  set passes $::env(TOP_REPAIR_ROUTE_PASSES)
}

# Route
# The router can stop with DRT-1231 on a pin of an unchanged net whose access a new neighbour
# blocks. route_detail then destroys the wires of that cell's nets and routes again. The error's
# own message carries only its code, so the pin is read from the router's output (build t's
# second round stopped on rcv_skid/second_data[45]/SE).
source [file join $flow_dir .. eco eco_steps.tcl]
file delete $drc_report
route_detail [list -output_drc $drc_report -droute_end_iter $passes -verbose 1]

# Count the violations that the route left
# The router writes its report whenever it routes, an empty one for none, so a missing report
# stops the stage.
if {![file exists $drc_report]} {
  error "Route repair: no route report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "Route repair: the route of the $step nets left $violations violations"
if {$violations > 0 && $step eq "changed"} {
  set stream [open $stalled w]
  puts $stream "$violations violations after the route of the changed nets"
  close $stream
  exit
}
if {$violations > 0} {
  error "Route repair: the detailed route left $violations violations"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $repaired
check_placement
