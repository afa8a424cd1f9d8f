# Slice floorplan and scan check

# Read the flow's settings and the placed database
set failures 0
set checks 0

proc report {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report 0 settings "$name is not set in $::env(SLICE_VARS)"
    return ""
  }
  return $::env($name)
}

puts "Checking $::env(SLICE_ODB) with the settings in $::env(SLICE_VARS)"
source $::env(SLICE_VARS)
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc um {value} {
  return [expr {$value * $::to_um}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc corners {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Check the routing layers in the settings
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne ""} {
  report [expr {[layer_number $top_layer] <= [layer_number M6]}] "routing layers" \
    "signals route up to $top_layer, limit M6"
}

# Sort the instances
set core [$block getCoreArea]
set core_box [corners $core]
set die [$block getDieArea]
set memories {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
}

# Check the core's shape and utilization
set core_width [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]
set ratio [expr {$core_width / $core_height}]
report [expr {abs($ratio - 1.2) <= 0.05}] "core shape" \
  [format "%.2f x %.2f um, %.3f:1 (1.2 +- 0.05)" $core_width $core_height $ratio]

set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set memory_area 0.0
foreach inst $memories {
  set memory_area [expr {$memory_area + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * ($cell_area + $memory_area) / ($core_width * $core_height)}]
report [expr {$utilization >= 42.0 && $utilization <= 50.0}] utilization \
  [format "%.1f%% (cells %.0f um2, memories %.0f um2); 46%% on the final layout, 42 to 50 when placed" \
    $utilization $cell_area $memory_area]

# Check the memory row: one row at the top, facing pairs, parity pair at the east end
set by_x {}
foreach inst $memories {
  lappend by_x [list [um [[$inst getBBox] xMin]] $inst]
}
set row {}
foreach entry [lsort -real -index 0 $by_x] {
  lappend row [lindex $entry 1]
}
set slots [expr {[llength $row] - 2}]
report [expr {$slots >= 3 && $slots <= 6}] "memory count" "[llength $row] memories, $slots LLR slots"

set row_ok 1
set details {}
foreach inst $row {
  set box [$inst getBBox]
  lappend details "[$inst getOrient]"
  if {[um [$core yMax]] - [um [$box yMax]] > 0.27 || ![$inst isFixed]} {
    set row_ok 0
  }
}
report $row_ok "memory row" "all fixed, tops within one row of the core's top edge"

set p_pattern [setting SLICE_P_MEMORY]
set q_pattern [setting SLICE_Q_MEMORY]
set p_last [regexp -- $p_pattern [[lindex $row end-1] getName]]
set q_last [regexp -- $q_pattern [[lindex $row end] getName]]
report [expr {$p_last && $q_last}] "parity pair east" \
  "east end: [[lindex $row end-1] getName], [[lindex $row end] getName]"

set expected {}
if {$slots % 2} {
  lappend expected MY
}
for {set i 0} {$i < ($slots + 2) / 2} {incr i} {
  lappend expected MY R0
}
report [expr {$details eq $expected}] "memory orientation" "west to east: $details (expected $expected)"

set channel [setting SLICE_PIN_CHANNEL]
set channel_ok 1
set narrowest 1e9
for {set i 0} {$i + 1 < [llength $row]} {incr i} {
  set west [lindex $row $i]
  set east [lindex $row [expr {$i + 1}]]
  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
    set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    set narrowest [expr {min($narrowest, $gap)}]
    if {$channel eq "" || $gap < $channel - 0.01} {
      set channel_ok 0
    }
  }
}
report $channel_ok "pin channels" [format "narrowest %.2f um, at least %s um" $narrowest $channel]

# Check the keep-outs: no row or cell within the halo, a soft blockage over each channel
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set keepouts {}
foreach inst $memories {
  lassign [corners [$inst getBBox]] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo_x + 0.01}] [expr {$y1 - $halo_y + 0.01}] \
    [expr {$x2 + $halo_x - 0.01}] [expr {$y2 + $halo_y - 0.01}]]
}
set intrusions 0
foreach row_object [$block getRows] {
  set row_box [corners [$row_object getBBox]]
  foreach keepout $keepouts {
    if {[overlap $row_box $keepout] > 0} {
      incr intrusions
    }
  }
}
foreach inst $cells {
  set cell_box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $cell_box $keepout] > 0} {
      incr intrusions
    }
  }
}
report [expr {$intrusions == 0}] "memory halos" "$intrusions rows or cells within $halo_x x $halo_y um of a memory"

set covered 0
set channels 0
for {set i 0} {$i + 1 < [llength $row]} {incr i} {
  set west [lindex $row $i]
  set east [lindex $row [expr {$i + 1}]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    continue
  }
  incr channels
  set mouth [list [um [[$west getBBox] xMax]] [um [[$west getBBox] yMin]] \
    [um [[$east getBBox] xMin]] [um [[$west getBBox] yMax]]]
  set channel_area [expr {([lindex $mouth 2] - [lindex $mouth 0]) * ([lindex $mouth 3] - [lindex $mouth 1])}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [overlap [corners [$blockage getBBox]] $mouth] >= 0.99 * $channel_area} {
      incr covered
      break
    }
  }
}
report [expr {$channels > 0 && $covered == $channels}] "channel blockages" \
  "$covered of $channels pin channels under a soft placement blockage"

# Check the pins: signals on the east edge on M4, supplies on M6
set pin_layer [setting IO_PLACER_H]
set misplaced {}
set signal_pins 0
set supply_ok 1
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} {
          set supply_ok 0
        }
      } else {
        incr signal_pins
        if {[$box xMax] != [$die xMax] || $layer ne $pin_layer} {
          lappend misplaced "[$bterm getName] ($layer)"
        }
      }
    }
  }
}
report [expr {[llength $misplaced] == 0 && $signal_pins > 0}] "signal pins east" \
  "$signal_pins signal pins, [llength $misplaced] off the east edge or off $pin_layer [lrange $misplaced 0 4]"
report $supply_ok "supply pins" "VDD and VSS pins on M6"

# Check the signal wiring, where there is any
set wired 0
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M6]} {
      lappend high [$net getName]
      break
    }
  }
}
if {$wired == 0} {
  puts "NOTE  signal wiring            none in this database, so only the settings and pins are judged"
} else {
  report [expr {[llength $high] == 0}] "signal wiring" "$wired routed nets, [llength $high] above M6"
}

# Check that every register is a scan flop and every clock gate an ICG cell
set plain {}
set flops 0
set gates 0
set odd_drivers {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    continue
  }
  incr flops
  if {![string match SDFH* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend odd_drivers "[$inst getName] (no clock)"
    continue
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(ICG|BUF|INV|CKINV)} $driver]} {
        lappend odd_drivers "[$inst getName] ($driver)"
      }
    }
  }
}
report [expr {$flops > 0 && [llength $plain] == 0}] "scan flops" \
  "$flops registers, [llength $plain] not SDFH [lrange $plain 0 4]"
report [expr {$gates > 0 && [llength $odd_drivers] == 0}] "clock gates" \
  "$gates ICG cells, [llength $odd_drivers] registers clocked through other logic [lrange $odd_drivers 0 4]"

# Check the Vt mix
set counted 0
set slvt 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr counted
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
report [expr {$share <= 28.0}] "Vt mix" [format "SLVT %.1f%% of %d cells (at most 28%%)" $share $counted]

# Check the ECO 1 region, where the offset change adds its cells
set region_name [setting SLICE_ECO1_REGION]
set region [expr {$region_name eq "" ? "NULL" : [$block findRegion $region_name]}]
if {$region eq "NULL"} {
  report 0 "ECO 1 region" "no region named '$region_name' in the database"
} else {
  set box [lindex [$region getBoundaries] 0]
  set area [corners $box]
  set free [overlap $area $area]
  foreach inst $memories {
    set free [expr {$free - [overlap $area [corners [$inst getBBox]]]}]
  }
  set used 0.0
  foreach inst $cells {
    set used [expr {$used + [overlap $area [corners [$inst getBBox]]]}]
  }
  set stage 0
  set group [$region getGroups]
  if {[llength $group] == 1} {
    foreach inst [[lindex $group 0] getInsts] {
      if {[[$inst getMaster] isSequential]} {
        incr stage
      }
    }
  }
  set density [expr {100.0 * $used / $free}]
  report [expr {$density < 55.0 && $stage > 0}] "ECO 1 region" \
    [format "%.1f%% over x %.1f-%.1f, y %.1f-%.1f um, %d registers in its group (below 55%%)" \
      $density {*}[lmap index {0 2 1 3} {lindex $area $index}] $stage]
}

# Summarize
puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
