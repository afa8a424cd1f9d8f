# Edge regions released before legalization

# The edge regions have placed the interface logic at its pins. Repair buffers join no group, so a
# region would push every buffer that repair put beside the pins out of it, often farther than the
# legalizer may move a cell. The regions are therefore removed once global placement is done, and
# legalization keeps the cells where they are.
set block [ord::get_db_block]
foreach name {ldpc_edge formatter_edge} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    utl::error FLW 813 "The region group $name is missing."
  }
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  puts "Region $name released: [llength $members] cells"
}

# Stream arbiter group
# The arbiter keeps one state flop after synthesis, and its other gates are merged into the
# scheduler's logic without names. Its group is that flop and the gates that feed the flop alone.
set arbiter_cells {}
foreach inst [$block getInsts] {
  if {[string match "scheduler.arbiter.*" [$inst getName]]} {
    lappend arbiter_cells $inst
  }
}
if {[llength $arbiter_cells] == 0} {
  utl::error FLW 814 "No instance of the stream arbiter under scheduler.arbiter."
}
proc top_exclusive_driver {net members} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[lsearch -exact $members [$iterm getInst]] < 0} {
      return NULL
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return NULL
  }
  return $driver
}
set open $arbiter_cells
while {[llength $open] > 0} {
  set open [lassign $open inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [top_exclusive_driver [$iterm getNet] $arbiter_cells]
    if {$driver ne "NULL" && [lsearch -exact $arbiter_cells $driver] < 0} {
      lappend arbiter_cells $driver
      lappend open $driver
    }
  }
}

# Give the group its region
set box [odb::dbStringProperty_find $block stream_arbiter_box]
if {$box eq "NULL"} {
  utl::error FLW 815 "The floorplan left no box for the stream arbiter."
}
lassign [$box getValue] x_low y_low x_high y_high
set region [odb::dbRegion_create $block stream_arbiter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region stream_arbiter]
foreach inst $arbiter_cells {
  $group addInst $inst
}
puts "Region stream_arbiter: [llength $arbiter_cells] cells"

# Cells that repair left over a macro
# Repair buffers a long net along its way, and a net that crosses a slice gets buffers over the
# slice, where no row is free. The legalizer looks about 27 um around a cell (500 sites, 100
# rows). A build from a clean checkout left wire23877 24.6 um inside u_slice3 and 28.2 um below
# its north edge, beside a full spine, and legalization failed (DPL-0036). Each cell whose centre
# lies over a macro therefore moves to just outside the nearest edge of that macro that faces the
# core, and the legalizer places it from there.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved_off 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    continue
  }
  set bbox [$inst getBBox]
  set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  foreach box $macro_boxes {
    if {$cx <= [$box xMin] || $cx >= [$box xMax] || $cy <= [$box yMin] || $cy >= [$box yMax]} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    # Each edge with room for the cell between it and the core's edge, by its distance
    set choices {}
    if {[$box xMin] - $width >= [$core xMin]} {
      lappend choices [list [expr {$cx - [$box xMin]}] [expr {[$box xMin] - $width}] [$bbox yMin]]
    }
    if {[$box xMax] + $width <= [$core xMax]} {
      lappend choices [list [expr {[$box xMax] - $cx}] [$box xMax] [$bbox yMin]]
    }
    if {[$box yMin] - $height >= [$core yMin]} {
      lappend choices [list [expr {$cy - [$box yMin]}] [$bbox xMin] [expr {[$box yMin] - $height}]]
    }
    if {[$box yMax] + $height <= [$core yMax]} {
      lappend choices [list [expr {[$box yMax] - $cy}] [$bbox xMin] [$box yMax]]
    }
    if {[llength $choices] == 0} {
      utl::error FLW 816 "[$inst getName] lies over a macro with no core beside it."
    }
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    $inst setLocation $x $y
    incr moved_off
    break
  }
}
puts "Cells over macros moved beside them: $moved_off"
