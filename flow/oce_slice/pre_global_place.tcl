# ECO 1 region density cap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y

# Find the parity pair's west edge
set parity_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp -- "$::env(SLICE_P_MEMORY)|$::env(SLICE_Q_MEMORY)" [$inst getName]]} {
    set parity_west [expr {min($parity_west, [[$inst getBBox] xMin])}]
  }
}
if {$parity_west >= [$core xMax]} {
  utl::error FLW 760 "No parity memory found for the ECO 1 region."
}

# Find the top of the extrinsic pins
set pins_top [$core yMin]
foreach bterm [$block getBTerms] {
  if {[string match $::env(SLICE_ECO1_PINS) [$bterm getName]]} {
    set pins_top [expr {max($pins_top, [[$bterm getBBox] yMax])}]
  }
}
if {$pins_top == [$core yMin]} {
  utl::error FLW 761 "No pin matches $::env(SLICE_ECO1_PINS)."
}

# Span the region from the parity pair's west edge to the extrinsic pins, on whole sites and rows
# It stops short of the core's east edge, so that the port buffers stay at their pins.
set margin [expr {int(round($::env(SLICE_ECO1_PIN_MARGIN) * $dbu))}]
set x_low [expr {$row_x + int(floor(($parity_west - $row_x) / double($site_width))) * $site_width}]
set x_high [expr {$row_x + int(floor(([$core xMax] - $margin - $row_x) / double($site_width))) * $site_width}]
set y_low [$core yMin]
set y_high [expr {$row_y + int(ceil(($pins_top - $row_y) / double($row_height)) + 1) * $row_height}]

# Cap global placement's density there
# Global placement fills the blockage's sites only up to the density given. The region itself is
# built after global placement: as a placement group it would share out the pin channels' soft
# blockages against its own area, and leave itself no room.
set box [list [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
  [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
create_blockage -region $box -max_density $::env(SLICE_ECO1_PLACE_DENSITY)
utl::info FLW 762 [format "ECO 1 region x %.2f to %.2f um, y %.2f to %.2f um, placed to at most %s%%." \
  {*}[lmap index {0 2 1 3} {lindex $box $index}] $::env(SLICE_ECO1_PLACE_DENSITY)]
