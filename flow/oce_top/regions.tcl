# Crossing regions

# Find the spine between the slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oce_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $die_centre} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}

# Find the crossing's registers
# A register of the crossing whose data input comes from cross_in, directly or through one
# inverter or buffer, is in the first stage, and every other one is in the second.
set crossing_prefix "$::env(TOP_CROSSING_INSTANCE)."
proc top_driven_by_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}
set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match "$crossing_prefix*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [top_driven_by_port $data]} {
    lappend first_stage $inst
  } else {
    lappend second_stage $inst
  }
}
puts "Crossing: [llength $first_stage] registers in the first stage, [llength $second_stage] in the second"
if {[llength $first_stage] == 0 || [llength $first_stage] != [llength $second_stage]} {
  utl::error FLW 811 "The crossing's stages could not be told apart under $crossing_prefix."
}

# Size each region so that its stage fills 40% of it
set stage_area 0
foreach inst $first_stage {
  set master [$inst getMaster]
  set stage_area [expr {$stage_area + [$master getWidth] * double([$master getHeight])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_width [expr {$spine_right - $spine_left}]
set depth [expr {int(ceil($stage_area / 0.4 / $spine_width / $row_height)) * $row_height}]

# Place the first stage at the north edge and the second at the south edge
# The regions are inclusive, so other cells of the spine may share them.
foreach {name stage y_low y_high} [list \
    crossing_first $first_stage [expr {[$core yMax] - $depth}] [$core yMax] \
    crossing_second $second_stage [$core yMin] [expr {[$core yMin] + $depth}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $spine_left $y_low $spine_right $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $stage {
    $group addInst $inst
  }
  puts [format "Region %s: %.2f to %.2f um, %.2f um deep, %d registers" $name \
    [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] [expr {$depth / double($dbu)}] [llength $stage]]
}
