# oce_top floorplan checks

# Load the layout: a database, or a DEF with its LEFs
if {[info exists ::env(CHECK_ODB)]} {
  puts "Reading $::env(CHECK_ODB)"
  read_db $::env(CHECK_ODB)
} elseif {[info exists ::env(CHECK_DEF)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  puts "Reading $::env(CHECK_DEF)"
  read_def $::env(CHECK_DEF)
} else {
  puts "Set CHECK_ODB, or CHECK_DEF and CHECK_LEFS."
  exit 2
}
set max_layer [expr {[info exists ::env(CHECK_MAX_LAYER)] ? $::env(CHECK_MAX_LAYER) : "M7"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc report {name ok detail} {
  if {$ok} {
    puts "check $name: ok, $detail"
    incr ::passed
  } else {
    puts "check $name: FAIL, $detail"
    incr ::failed
  }
}

# Check the outline ratio
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set ratio [expr {$die_width / double($die_height)}]
set core [$block getCoreArea]
puts "Die [um $die_width] x [um $die_height] um, core [um [$core dx]] x [um [$core dy]] um"
report outline [expr {abs($ratio - 1.5) <= 0.05}] [format "width to height %.3f, wanted 1.5 within 0.05" $ratio]

# Find the slices and name their quadrants
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oce_slice"} {
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
    set level [expr {([$box yMin] + [$box yMax]) / 2 < $centre_y ? "south" : "north"}]
    dict set slices $level-$side $inst
  }
}
report slices [expr {[dict size $slices] == 4}] "[dict size $slices] quadrants hold a slice, wanted 4"

# Check each slice's orientation
# R0 in the north-west turns the pin edge east and the logic band south; the others mirror it.
set wanted {north-west R0 north-east MY south-west MX south-east R180}
dict for {quadrant orientation} $wanted {
  if {![dict exists $slices $quadrant]} {
    report orientation/$quadrant 0 "no slice"
    continue
  }
  set inst [dict get $slices $quadrant]
  report orientation/$quadrant [expr {[$inst getOrient] eq $orientation}] \
    "[$inst getName] is [$inst getOrient], wanted $orientation"
}

# Find the spine and the band between the slices
set spine_left [$die xMin]
set spine_right [$die xMax]
set band_bottom [$die yMin]
set band_top [$die yMax]
dict for {quadrant inst} $slices {
  set box [$inst getBBox]
  if {[string match *-west $quadrant]} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  if {[string match south-* $quadrant]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
puts "Spine [um $spine_left] to [um $spine_right] um, band [um $band_bottom] to [um $band_top] um"

# Check the plain channels
# Outside the band and the spine, only the strips between the slices and the die edge remain.
set limit [expr {10 * $dbu}]
dict for {quadrant inst} $slices {
  set box [$inst getBBox]
  if {[string match *-west $quadrant]} {
    set outer_x [expr {[$box xMin] - [$die xMin]}]
    set inner_x [expr {$spine_left - [$box xMax]}]
  } else {
    set outer_x [expr {[$die xMax] - [$box xMax]}]
    set inner_x [expr {[$box xMin] - $spine_right}]
  }
  if {[string match south-* $quadrant]} {
    set outer_y [expr {[$box yMin] - [$die yMin]}]
    set inner_y [expr {$band_bottom - [$box yMax]}]
  } else {
    set outer_y [expr {[$die yMax] - [$box yMax]}]
    set inner_y [expr {[$box yMin] - $band_top}]
  }
  set widest [expr {max($outer_x, $outer_y, $inner_x, $inner_y)}]
  report channel/$quadrant [expr {$widest <= $limit}] \
    "edge [um $outer_x] and [um $outer_y] um, set back from the spine [um $inner_x] and from the band [um $inner_y] um, limit 10"
}

# Check the pin sides by interface
# The LDPC and formatter pins enter at the band, the rest at the ends of the spine.
proc pin_place {bterm} {
  set found {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      continue
    }
    foreach box [$pin getBoxes] {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getRoutingLevel]]
    }
  }
  return $found
}
set sides {
  ldpc_* {west band} fmt_* {east band} bm_* {south spine} cmd_* {south spine} sts_* {south spine}
  cross_out {south spine} cross_in {north spine}
}
set misplaced {}
set unplaced {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set allowed {{north spine} {south spine}}
  set interface control
  foreach {pattern side} $sides {
    if {[string match "$pattern*" $name]} {
      set allowed [list $side]
      set interface $pattern
      break
    }
  }
  set boxes [pin_place $bterm]
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }
  dict incr counts $interface
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set edge [expr {$x0 <= [$die xMin] ? "west" : $x1 >= [$die xMax] ? "east" : $y0 <= [$die yMin] ? "south" : $y1 >= [$die yMax] ? "north" : "inside"}]
  set ok 0
  foreach side $allowed {
    lassign $side wanted_edge span
    if {$edge ne $wanted_edge} {
      continue
    }
    if {$span eq "band"} {
      set ok [expr {($y0 + $y1) / 2 >= $band_bottom && ($y0 + $y1) / 2 <= $band_top}]
    } else {
      set ok [expr {($x0 + $x1) / 2 >= $spine_left && ($x0 + $x1) / 2 <= $spine_right}]
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
dict for {interface count} $counts {
  puts "  $count pins of $interface placed"
}
report pins/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
report pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their side [lrange $misplaced 0 4]"

# Check the signal layers
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
if {[info exists ::env(CHECK_FLOW_MAX_LAYER)]} {
  set flow_level [[$tech findLayer $::env(CHECK_FLOW_MAX_LAYER)] getRoutingLevel]
  report layers/flow [expr {$flow_level <= $top_level}] "the flow routes signals up to $::env(CHECK_FLOW_MAX_LAYER), limit $max_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach box [pin_place $bterm] {
    if {[lindex $box 4] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr high_pins
    }
  }
}
report layers/pins [expr {$high_pins == 0}] "$high_pins signal pins above $max_layer"
set high_wires 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$wired > 0} {
  report layers/wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above $max_layer on $wired routed nets"
} else {
  puts "check layers/wires: not run, no signal net is routed yet"
}

# Check the straps that land on each slice
# Each net's M7 straps over a slice must stand at most 20 um apart and mirror about its centre.
set strap_layer [$tech findLayer M7]
dict for {quadrant inst} $slices {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach net_name {VDD VSS} {
    set offsets {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $strap_layer} {
            continue
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          if {$x > [$box xMin] && $x < [$box xMax] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]
              && [$shape getDY] > [$box getDY] / 2} {
            lappend offsets [expr {$x - $middle}]
          }
        }
      }
    }
    set offsets [lsort -integer -unique $offsets]
    set mirrored [expr {[llength $offsets] > 1}]
    foreach offset $offsets {
      if {[lsearch -exact $offsets [expr {-$offset}]] < 0} {
        set mirrored 0
      }
    }
    set widest 0
    foreach a [lrange $offsets 0 end-1] b [lrange $offsets 1 end] {
      set widest [expr {max($widest, $b - $a)}]
    }
    if {[llength $offsets] > 0} {
      set widest [expr {max($widest, [lindex $offsets 0] + [$box getDX] / 2, [$box getDX] / 2 - [lindex $offsets end])}]
    }
    report straps/$quadrant/$net_name [expr {$mirrored && $widest <= 20 * $dbu + 1}] \
      "[llength $offsets] M7 straps, widest gap [um $widest] um, [expr {$mirrored ? "symmetric" : "not symmetric"}] about the centre"
  }
}

# Check the scan flops and the Vt mix of the top's own cells
set counted 0
set fastest 0
set registers 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr counted
  if {[string match *_SL $name]} {
    incr fastest
  }
  if {[$master isSequential] && ![string match ICG* $name]} {
    incr registers
    if {![string match SDFH* $name]} {
      lappend plain "[$inst getName] ($name)"
    }
  }
}
report scan [expr {$registers > 0 && [llength $plain] == 0}] \
  "$registers registers, [llength $plain] not scan flops [lrange $plain 0 4]"
if {$counted > 0} {
  set share [expr {100.0 * $fastest / $counted}]
  report vt [expr {$share <= 28.0}] [format "SLVT %.1f%% of %d cells, at most 28%%" $share $counted]
} else {
  report vt 0 "no standard cells placed"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
