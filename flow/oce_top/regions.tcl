# Crossing regions

# Find the spine and the band between the slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
set band_bottom [$core yMin]
set band_top [$core yMax]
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
  if {[$box yMax] < $die_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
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

# Edge interface regions
# The extrinsic and parity ports' registers hold their beat while ready is low, so the ready input
# reaches every clock gate of the port's data register within the cycle. Left to the placer, those
# registers spread between the slices' pins at the spine and the port's pins at the edge, and the
# ready input then crossed about 150 um before the gates (R6). Each edge's interface logic, the
# output port and the input skid buffers together, is kept at its pins at the band's end. The
# placer keeps other cells out of a region, so a region that held the output port alone pushed the
# skid buffers east and the LDPC nets out over the slices, where no horizontal track is free.
# The request skid stays out: its ready loop runs to the hub's request logic in the spine and back
# within the cycle, and held at the west pins it missed setup by 60 ps at SS after the tree and by
# 33 ps after two routed repair rounds in the release build. Placed freely, it moved next to the
# hub and the top's worst setup after the tree went from -108.3 to -31.2 ps (R23). It carries a
# slot number, not LLRs, so its nets to the pins are few.
set band_height [expr {$band_top - $band_bottom}]

foreach {name pattern edge} {
    ldpc_edge {^(ext_port\.|llr_skid/|llr_share.*\.skid/)} west
    formatter_edge {^(par_port\.|fmt_skid/)} east} {
  set cells {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 812 "No cells of the $edge edge's interface."
  }

  # Size the region so that its cells fill 32% of it, on whole rows and sites
  # At 40% the west region's east edge overflowed by one horizontal track in 59 gcells of the
  # global route, all in the column where the region's packed cells meet the band (R27).
  set depth [expr {int(ceil($cell_area / 0.32 / $band_height))}]
  if {$edge eq "west"} {
    set x_low [$core xMin]
    set x_high [expr {[$core xMin] + $depth}]
  } else {
    set x_low [expr {[$core xMax] - $depth}]
    set x_high [$core xMax]
  }
  set row [lindex [$block getRows] 0]
  set row_y [lindex [$row getOrigin] 1]
  set row_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
  set y_low [expr {$row_y + int(ceil(($band_bottom - $row_y) / double($row_height))) * $row_height}]
  set y_high [expr {$row_y + int(floor(($band_top - $row_y) / double($row_height))) * $row_height}]
  set x_low [expr {$row_x + int(floor(($x_low - $row_x) / double($site_width))) * $site_width}]
  set x_high [expr {$row_x + int(ceil(($x_high - $row_x) / double($site_width))) * $site_width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %s: x %.2f to %.2f um, y %.2f to %.2f um, %d cells, %.0f um^2" $name \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] [llength $cells] \
    [expr {$cell_area / double($dbu) / $dbu}]]
}

# Place it where the band crosses the spine, among the scheduler's cells
set arbiter_side [expr {12 * $dbu}]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set centre_x [expr {($spine_left + $spine_right) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]
set x_low [expr {$row_x + int(round(($centre_x - $arbiter_side / 2 - $row_x) / double($site_width))) * $site_width}]
set y_low [expr {$row_y + int(round(($centre_y - $arbiter_side / 2 - $row_y) / double($row_height))) * $row_height}]
set x_high [expr {$x_low + int(ceil($arbiter_side / double($site_width))) * $site_width}]
set y_high [expr {$y_low + int(ceil($arbiter_side / double($row_height))) * $row_height}]

# Keep the box for legalization
# Global placement takes its routability snapshot at once and reverts to it in every round when a
# region this small, or a partial blockage over it, is in place (GPL-0307, or twice the inflation
# and 500 ps of setup, R14). So the region is made, and its group filled, only before
# legalization (pre_detail_place.tcl).
odb::dbStringProperty_create $block stream_arbiter_box "$x_low $y_low $x_high $y_high"
puts [format "Stream arbiter box: x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
  [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
