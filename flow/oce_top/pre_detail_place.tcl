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
