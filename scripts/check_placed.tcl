# Placed database gate

# Read the database named by PLACED_ODB
set failures 0
proc report {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-20s %s" $name $detail]
  } else {
    puts [format "FAIL  %-20s %s" $name $detail]
    incr failures
  }
}

puts "Checking macros and supplies in $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]

# Check that every macro is fixed, inside the die, on the grid and apart from the others
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name leaves the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend illegal "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
      lappend illegal "$name_a overlaps $name_b"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "macros" \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# Check that every supply pin of every instance is on a supply net
set open {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {$pins > 0 && [llength $open] == 0}] "supplies" \
  "$pins supply pins, [llength $open] unconnected [lrange $open 0 4]"

# Check the placement of the standard cells
set placement_ok [expr {![catch {check_placement -verbose} message]}]
report $placement_ok "placement" [expr {$placement_ok ? "check_placement is clean" : $message}]

if {$failures > 0} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: every check passed"
