# Repeaters on the long wires across the slice boundary
#
# Flat timing of the release build's last round put three pins over the 320 ps slew limit, each
# at the end of a long wire across the boundary (R25): two scan joins behind u_slice1's scan_out
# pins, whose own buffer stands about 133 um inside the slice, and a slice input 229.6 um from its
# band register. The rounds' flat list names slice inputs alone and mends their slew by a stronger
# driver beside the driver, which the wire's resistance defeats, and the slice's Liberty view hides
# the slice's part of an output's wire from the top's own timing. This step reads the max slew
# tables of the last round's flat timing logs and the slice inputs of its flat list, and puts
# repeaters on those wires: for a top pin behind a slice output, one at the slice's pin, which
# then drives the top's wire; for a slice input, one every TOP_BOUNDARY_REPEAT_UM on the line from
# its driver. The new cells are legalized around the locked others and their nets' wires are
# destroyed, and the database is written for the changed nets' route. A prototype of this step on
# the release build left no pin over the limit in either mode at SS or FF (R25).

source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {[info exists ::env(TOP_BOUNDARY_REPEAT_UM)] ? $::env(TOP_BOUNDARY_REPEAT_UM) : 60.0}]
set cell BUFx12f_ASAP7_75t_L

# Read the pins over their slew limit from each flat timing log of the last round
set flat_dir [file rootname $::env(TOP_FLAT_LIST)]
set slew_pins {}
foreach log [glob -nocomplain $flat_dir/*.log] {
  set stream [open $log]
  set in_table 0
  foreach line [split [read $stream] \n] {
    if {$line eq "max slew"} {
      set in_table 1
    } elseif {$in_table && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      dict set slew_pins $pin 1
    } elseif {$in_table && [regexp {^flat timing} $line]} {
      set in_table 0
    }
  }
  close $stream
}
if {[llength [glob -nocomplain $flat_dir/*.log]] == 0} {
  utl::error FLW 953 "Boundary repeaters: no flat timing log in $flat_dir."
}

# Sort them by the wire to mend: a slice output's net (at the slice's pin) or a slice input
set outputs {}
set inputs {}
foreach pin [dict keys $slew_pins] {
  set cell_name [join [lrange [split $pin /] 0 end-1] /]
  set term [lindex [split $pin /] end]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    # The database keeps a bus bit's brackets escaped in a cell's name
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  }
  if {$inst eq "NULL"} {
    set top_inst [$block findInst [lindex [split $pin /] 0]]
    if {$top_inst ne "NULL" && [[$top_inst getMaster] isBlock]} {
      # A pin inside a slice: the flat list names the slice input behind it
      continue
    }
    utl::error FLW 959 "Boundary repeaters: flat timing names $pin, which the top does not have."
  }
  set net [[$inst findITerm $term] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    dict set outputs [$net getName] $driver
  } else {
    puts "Boundary repeaters: $pin is over its slew limit behind a top driver, not a boundary wire"
  }
}
set stream [open $::env(TOP_FLAT_LIST)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "slew"} {
    dict set inputs [lindex $line 1] 1
  }
}
close $stream
puts "Boundary repeaters: [dict size $slew_pins] pins over their slew limit, [dict size $outputs] slice output nets, [dict size $inputs] slice inputs"
if {[dict size $outputs] + [dict size $inputs] == 0} {
  exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

proc boundary_pin_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put a repeater at each slice output's pin, driving the top's wire
dict for {name driver} $outputs {
  lassign [boundary_pin_center $driver] x y
  insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list $x $y] \
    -buffer_name boundary_repeat -net_name boundary_net
  puts [format "Boundary repeaters: %s/%s, a repeater at its pin (%.1f, %.1f)" \
    [[$driver getInst] getName] [[$driver getMTerm] getName] $x $y]
}

# Put repeaters along each slice input's wire, from its driver to the slice's pin
foreach pin [dict keys $inputs] {
  lassign [split $pin /] slice term
  set iterm [[$block findInst $slice] findITerm $term]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 954 "Boundary repeaters: $pin has no driver."
  }
  lassign [[$driver getInst] getLocation] start_x start_y
  set start_x [expr {$start_x / double($dbu)}]
  set start_y [expr {$start_y / double($dbu)}]
  lassign [boundary_pin_center $iterm] end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages [expr {max(1, int($length / $spacing))}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set x [expr {$start_x + ($end_x - $start_x) * $stage / ($stages + 1.0)}]
    set y [expr {$start_y + ($end_y - $start_y) * $stage / ($stages + 1.0)}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name boundary_repeat -net_name boundary_net
  }
  puts [format "Boundary repeaters: %s, %.1f um from %s, %d repeaters" $pin $length [[$driver getInst] getName] $stages]
}

# Legalize the new cells around the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of the new cells' nets, so that the route takes them up again
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      utl::error FLW 958 "Boundary repeaters: [$inst getName] moved in legalization."
    }
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Boundary repeaters: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
