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

# Count the violations that the route left, and the signal nets and cells that they name
proc top_route_violations {report_file} {
  set violations 0
  set nets {}
  set insts {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type:} $text]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          lappend insts $name
        }
      }
    }
  }
  return [list $violations [lsort -unique $nets] [lsort -unique $insts]]
}
lassign [top_route_violations $::env(REPORTS_DIR)/5_4_repair_drc.rpt] violations nets insts
puts "Route repair: detailed route left $violations violations"

# Route the nets at the violations again from their guides
# After build u's first round, whose route had to start again after DRT-1231, the router stopped
# making progress at 198 violations, from its sixth pass to its sixteenth, half of them spacing
# and shorts against the rails and cell pins near new cells. The wires of every signal net that a
# violation names, and of every net of a cell that one names, are destroyed, and those nets are
# routed again, at most twice.
for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
  set cleared {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $name
    }
  }
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
  }
  if {[llength $cleared] == 0} {
    error "Route repair: $violations violations left, and they name no routed signal net"
  }
  puts "Route repair: route $retry again, the wires of [llength $cleared] nets at the violations destroyed"
  route_detail [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter $::env(TOP_REPAIR_ROUTE_PASSES) -verbose 1]
  lassign [top_route_violations $::env(REPORTS_DIR)/5_4_repair_drc.rpt] violations nets insts
  puts "Route repair: route $retry again left $violations violations"
}
if {$violations > 0} {
  error "Route repair: the detailed route left $violations violations"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_repair.odb
check_placement
