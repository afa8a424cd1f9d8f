# Steps shared by the ECO scripts

# Worst setup slack at SS into the registers behind the extrinsic data pins, in ps
proc stage7_setup {} {
  set stage7 [get_fanin -to [get_ports slice_ext_data*] -startpoints_only -only_cells]
  set pins [get_pins -of_objects $stage7 -filter "direction == input && name == D"]
  set path [lindex [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1] 0]
  return [get_property $path slack]
}

# Master, place, orientation and status of every instance
proc record_placement {block} {
  set placement {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set placement [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus] [expr {[[$inst getMaster] isFiller] || [string match DECAP* [[$inst getMaster] getName]]}]]
  }
  return $placement
}

# Apply a patch written by netlist_cones.py; return the new cells and the names of the nets that lost a load
proc apply_patch {block file_name} {
  set db [ord::get_db]
  set new_cells {}
  set old_nets {}
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      net {
        odb::dbNet_create $block [lindex $fields 1]
      }
      cell {
        set master [$db findMaster [lindex $fields 2]]
        if {$master eq "NULL"} {
          utl::error FLW 910 "Master [lindex $fields 2] is not in the database."
        }
        lappend new_cells [odb::dbInst_create $block $master [lindex $fields 1]]
      }
      connect {
        lassign [lrange $fields 1 3] name pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          utl::error FLW 911 "Net $net_name of the patch is not in the database."
        }
        [[$block findInst $name] findITerm $pin] connect $net
      }
      reconnect {
        lassign [lrange $fields 1 4] name pin current target
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 912 "Instance $name of the patch is not in the database."
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $current} {
          utl::error FLW 913 "$name/$pin is not on $current."
        }
        $iterm disconnect
        $iterm connect [$block findNet $target]
        lappend old_nets $current
      }
      default {
        utl::error FLW 914 "Unreadable patch line: $line"
      }
    }
  }
  close $stream
  utl::info FLW 915 "Patch: [llength $new_cells] cells created, [llength $old_nets] register inputs reconnected."
  return [list $new_cells $old_nets]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Remove logic cells that drive nothing, starting from the named nets; return their names and masters
proc sweep_dead_logic {block net_names} {
  set removed {}
  set ::eco_swept_inputs {}
  set pending $net_names
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}]
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || ![$master isCore]} {
        continue
      }
      set outputs_used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          if {[net_loads $pin_net] > 0} {
            set outputs_used 1
          }
        } else {
          lappend inputs [$pin_net getName]
        }
      }
      if {$outputs_used} {
        continue
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
      lappend ::eco_swept_inputs {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Start each new cell at the mean of the cells it connects to
proc seed_placement {block cells} {
  set placed {}
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ([lsearch -exact $cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]])} {
            continue
          }
          set box [$neighbour getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} {
      utl::error FLW 916 "[$inst getName] connects to nothing placed."
    }
  }
}

# Legalize the given cells with every other cell locked, then release the others
proc place_locked {block cells} {
  set free {}
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

# Nets whose pins changed: those of the new cells and the ones that lost a load
proc touched_nets {cells net_names} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name [concat $net_names $::eco_swept_inputs] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# Instances that are neither in the start nor among the given cells
proc new_instances {block start_place cells} {
  set known {}
  foreach inst $cells {
    dict set known [$inst getName] 1
  }
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {![dict exists $start_place [$inst getName]] && ![dict exists $known [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# Count the cells added, moved, resized and removed against the start
proc report_change {block start_place removed file_name} {
  set stream [open $file_name w]
  set added 0
  set moved 0
  set resized 0
  set fill_before 0
  set fill_after 0
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set fill [expr {[[$inst getMaster] isFiller] || [string match DECAP* $master]}]
    if {$fill} {
      incr fill_after
      continue
    }
    dict set seen $name 1
    if {![dict exists $start_place $name]} {
      incr added
      puts $stream "added $name $master"
      continue
    }
    lassign [dict get $start_place $name] old_master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      incr moved
      puts $stream "moved $name $master"
    }
    if {$master ne $old_master} {
      incr resized
      puts $stream "resized $name $old_master $master"
    }
  }
  set gone 0
  dict for {name record} $start_place {
    if {[lindex $record 5]} {
      incr fill_before
    } elseif {![dict exists $seen $name]} {
      incr gone
      puts $stream "removed $name [lindex $record 0]"
    }
  }
  close $stream
  if {$gone != [llength $removed]} {
    utl::warn FLW 917 "$gone start cells are gone, but the sweep removed [llength $removed]."
  }
  utl::info FLW 918 "Change against the start: $added cells added, $moved moved, $resized resized, $gone removed;\
    filler cells $fill_before before, $fill_after after (list in $file_name)."
  if {$added + $moved > 400} {
    utl::warn FLW 919 "[expr {$added + $moved}] cells added or moved, over the 400 that an ECO may take."
  }
}

# Standard-cell density inside the given boxes (dbu), fill excluded
proc report_region_density {block boxes label} {
  set dbu [$block getDbUnitsPerMicron]
  set box_area 0.0
  set cell_area 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set box_area [expr {$box_area + double($x_high - $x_low) * ($y_high - $y_low)}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]] || ![$master isCore]} {
        continue
      }
      set cell [$inst getBBox]
      set width [expr {min([$cell xMax], $x_high) - max([$cell xMin], $x_low)}]
      set height [expr {min([$cell yMax], $y_high) - max([$cell yMin], $y_low)}]
      if {$width > 0 && $height > 0} {
        set cell_area [expr {$cell_area + double($width) * $height}]
      }
    }
  }
  set extent [lindex $boxes 0]
  foreach box $boxes {
    set extent [list [expr {min([lindex $extent 0], [lindex $box 0])}] [expr {min([lindex $extent 1], [lindex $box 1])}] \
      [expr {max([lindex $extent 2], [lindex $box 2])}] [expr {max([lindex $extent 3], [lindex $box 3])}]]
  }
  utl::info FLW 920 [format "%s: x %.2f to %.2f um, y %.2f to %.2f um in %d boxes, %.1f um2, cells %.1f um2, %.1f%% dense." \
    $label {*}[lmap index {0 2 1 3} {expr {[lindex $extent $index] / double($dbu)}}] [llength $boxes] \
    [expr {$box_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / max($box_area, 1.0)}]]
}

# Bounding box of some instances, in dbu
proc cells_box {cells} {
  set first [[lindex $cells 0] getBBox]
  set box [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
  foreach inst $cells {
    set cell [$inst getBBox]
    set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
      [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
  }
  return $box
}

# The [frozen] exceptions for the removed cells, as signoff/NAME_frozen.toml holds them
proc write_frozen_except {removed file_name script reason} {
  set stream [open $file_name w]
  puts $stream "# Cells of the base that $script removed or replaced, written by that script"
  puts $stream ""
  puts $stream "\[frozen\]"
  puts $stream "except = \["
  foreach name [lsort [lmap item $removed {lindex $item 0}]] {
    puts $stream "  \"[string map {\\ \\\\ \" \\\"} $name]\","
  }
  puts $stream "\]"
  puts $stream "reason = \"$reason\""
  close $stream
  utl::info FLW 922 "Wrote [llength $removed] \[frozen\] exceptions to $file_name."
}

# Whether a cell's outline overlaps any of the boxes (dbu)
proc overlaps_boxes {inst boxes} {
  set cell [$inst getBBox]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
      return 1
    }
  }
  return 0
}

# Stop unless every given cell lies wholly inside one of the region's boxes
proc check_inside {cells boxes name} {
  set outside {}
  foreach inst $cells {
    set cell [$inst getBBox]
    set inside 0
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {[$cell xMin] >= $x_low && [$cell xMax] <= $x_high && [$cell yMin] >= $y_low && [$cell yMax] <= $y_high} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $outside] > 0} {
    utl::error FLW 923 "[llength $outside] of [llength $cells] new cells lie outside region $name, first [lindex $outside 0]."
  }
  utl::info FLW 924 "All [llength $cells] new cells lie inside region $name."
}

# Route in detail, again after each stop on DRT-1231
# The router can stop on a pin, often of a net that the change did not touch, when every access
# point of the pin lies outside the worker that rips the net up. The wires of that instance's
# nets are destroyed and the route starts again, up to three times.
proc route_detail {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 925 "Instance $inst_name of DRT-1231 is not in the database."
    }
    set cleared {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
    utl::warn FLW 926 "Detailed route stopped at $inst_name/$pin_name (DRT-1231); the wires of [llength $cleared]\
      nets ([join $cleared {, }]) are destroyed and the route starts again."
  }
}
