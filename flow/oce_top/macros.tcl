# Slice and memory placement

# Find the slices and the status memories
set block [ord::get_db_block]
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "oce_slice"} {
    lappend slices $inst
  } elseif {$master eq "fakeram7_128x64"} {
    lappend memories $inst
  }
}
if {[llength $slices] != 4 || [llength $memories] != 2} {
  utl::error FLW 801 "Expected 4 slices and 2 status memories, found [llength $slices] and [llength $memories]."
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

# Read the core and the macro sizes
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Place the slices in the core's corners
# Each orientation turns the slice's pin edge (east in its own frame) to the spine and its logic
# band (south) to the band across the middle.
set corners [list \
  [list $core_left [expr {$core_top - $slice_height}] R0] \
  [list [expr {$core_right - $slice_width}] [expr {$core_top - $slice_height}] MY] \
  [list $core_left $core_bottom MX] \
  [list [expr {$core_right - $slice_width}] $core_bottom R180]]
# Move each slice inward until its pins lie on the M4 tracks. The pins are one wire wide, and
# the router finds no access to a clock pin off the tracks, which the north slices' mirrored
# position leaves 6 nm off.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set clock_box [lindex [[lindex [[$slice_master findMTerm clk] getMPins] 0] getGeometry] 0]
set clock_pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
foreach inst $slices corner $corners {
  lassign $corner x y orientation
  if {$orientation eq "R0" || $orientation eq "MY"} {
    set pin_y [expr {round($y * $dbu) + $clock_pin_y}]
    set shift [expr {($pin_y - $track_origin) % $track_step}]
  } else {
    set pin_y [expr {round($y * $dbu) + [$slice_master getHeight] - $clock_pin_y}]
    set shift [expr {-(($track_step - ($pin_y - $track_origin) % $track_step) % $track_step)}]
  }
  set y [expr {$y - $shift / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts "Slice [$inst getName]: $orientation at ([format %.3f $x], [format %.3f $y]), pins moved [expr {-$shift}] nm onto the M4 tracks"
}

# Place the status memories in the lower spine
# They face each other across a pin channel of 222 sites (about 12 um), centred in the spine and
# halfway up the south slices, clear of the band above and the south pins below. The channel takes
# about 200 nets on the vertical layers, the shared inputs and both memories' outputs, with room
# for hold buffers.
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set pin_channel [expr {222 * $site_width}]
set spine_centre [expr {($core_left + $core_right) / 2.0}]

# Keep the memories' M4 pins on the M4 tracks
# The pins are 24 nm squares whose centres lie 12 nm above a multiple of 48 nm from the memory's
# origin, as do the M4 tracks from the die's. A memory origin on a multiple of 48 nm therefore puts
# every pin on a track. With the rows that means a step of eight rows (2.16 um) from the core's
# bottom edge, which is itself at 2.16 um. At 63.18 um the pins lay 12 nm off their tracks, and
# detailed routing found no access to them (DRT-0255, R7).
set memory_step [expr {8 * $row_height}]
set memory_y [expr {$core_bottom + round(($slice_height - $memory_height) / 2.0 / $memory_step) * $memory_step}]
set west_x [expr {$core_left + round(($spine_centre - $pin_channel / 2.0 - $memory_width - $core_left) / $site_width) * $site_width}]
set east_x [expr {$west_x + $memory_width + $pin_channel}]
foreach inst $memories x [list $west_x $east_x] orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts "Memory [$inst getName]: $orientation at ([format %.3f $x], [format %.3f $memory_y])"
}
