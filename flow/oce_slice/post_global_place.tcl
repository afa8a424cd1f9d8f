# ECO 1 region after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the region's box from the density cap, then remove the cap
# The detailed placer and its checks read a partial blockage as a full one.
set caps {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0.0} {
    lappend caps $blockage
  }
}
if {[llength $caps] != 1} {
  utl::error FLW 763 "Found [llength $caps] density caps after global placement, not one."
}
set cap [[lindex $caps 0] getBBox]
set box [list [$cap xMin] [$cap yMin] [$cap xMax] [$cap yMax]]
lassign $box x_low y_low x_high y_high
odb::dbBlockage_destroy [lindex $caps 0]

# Find the output stage's registers and clock gates
set prefix "$::env(SLICE_MIN_SUM_INSTANCE)."
set stage_pattern "^[string map {. \\.} $prefix]($::env(SLICE_ECO1_REGISTERS))"
set select_pattern "^[string map {. \\.} $prefix]($::env(SLICE_MIN_SUM_SELECT))"
set members {}
set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set member [regexp -- $stage_pattern [$inst getName]]
  if {$member} {
    lappend members $inst
  }
  # The select logic ahead of stage 6 stays with the rest of the min-sum unit
  set feeds_stage [expr {$member && ![regexp -- $select_pattern [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      lappend endpoints [list [$iterm getNet] $feeds_stage]
    }
  }
}
if {[llength $members] == 0} {
  utl::error FLW 764 "No register matches $stage_pattern."
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend endpoints [list [$iterm getNet] 0]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend endpoints [list [$bterm getNet] 0]
  }
}

# Add the gates that feed the stage's registers and nothing else
# Each gate is marked with every kind of register input that it reaches: 1 for the stage, 0
# for all others.
set reaches {}
foreach endpoint $endpoints {
  lassign $endpoint net member
  set open [list $net]
  for {set next 0} {$next < [llength $open]} {incr next} {
    set net [lindex $open $next]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    if {[dict exists $reaches $driver] && $member in [dict get $reaches $driver]} {
      continue
    }
    dict lappend reaches $driver $member
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend open [$iterm getNet]
      }
    }
  }
}
set gates 0
dict for {inst kinds} $reaches {
  if {$kinds eq "1"} {
    lappend members $inst
    incr gates
  }
}

# Build the region with its group and the taps inside it
set region [odb::dbRegion_create $block $::env(SLICE_ECO1_REGION)]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region $::env(SLICE_ECO1_REGION)]
foreach inst $members {
  $group addInst $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst getGroup] eq "NULL"} {
    lassign [$inst getLocation] x y
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      $group addInst $inst
    }
  }
}

# Bring the group's cells into the region at the nearest point
set farthest 0
set pulled 0
foreach inst $members {
  set cell [$inst getBBox]
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $x_low), $x_high - [$cell getDX])}]
  set new_y [expr {min(max($y, $y_low), $y_high - [$cell getDY])}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
    incr pulled
  }
}

# Move every other cell in the region to its nearest edge
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMax] <= $x_low || [$cell xMin] >= $x_high || [$cell yMax] <= $y_low
      || [$cell yMin] >= $y_high} {
    continue
  }
  set west [expr {[$cell xMax] - $x_low}]
  set east [expr {$x_high - [$cell xMin]}]
  set north [expr {$y_high - [$cell yMin]}]
  lassign [$inst getLocation] x y
  if {$west <= $east && $west <= $north} {
    set x [expr {$x_low - [$cell getDX]}]
  } elseif {$east <= $north} {
    set x $x_high
  } else {
    set y $y_high
  }
  $inst setLocation $x $y
  incr moved
}

# Report the region
set area 0.0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set box_area [expr {($x_high - $x_low) * double($y_high - $y_low)}]
utl::info FLW 765 [format "ECO 1 region: %d registers and gates (%d gates), %d of them pulled in by up to %.1f um,\
  %d other cells moved out, %.1f um2 with taps, %.1f%% dense." \
  [llength $members] $gates $pulled [expr {$farthest / double($dbu)}] $moved \
  [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $box_area}]]
