# ECO 1 region after global routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion $::env(SLICE_ECO1_REGION)]
if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
  utl::error FLW 784 "No single-box region named $::env(SLICE_ECO1_REGION) after global routing."
}
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high

# Put every cell placed in the region into its group
# A cell across the region's edge takes the part outside as a box of the region of its own, so
# that the detailed placer of a later change finds no cell of another group in the region.
set group [odb::dbGroup_create $region $::env(SLICE_ECO1_REGION)]
set members 0
set across 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_WELLTAP}} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMax] <= $x_low || [$cell xMin] >= $x_high || [$cell yMax] <= $y_low
      || [$cell yMin] >= $y_high} {
    continue
  }
  $group addInst $inst
  incr members
  set area [expr {$area + [$cell getDX] * double([$cell getDY])}]
  if {[$cell xMin] < $x_low || [$cell xMax] > $x_high || [$cell yMin] < $y_low || [$cell yMax] > $y_high} {
    foreach {left right} [list [$cell xMin] $x_low $x_high [$cell xMax]] {
      if {$left < $right} {
        odb::dbBox_create $region $left [$cell yMin] $right [$cell yMax]
      }
    }
    if {[$cell yMax] > $y_high} {
      odb::dbBox_create $region [$cell xMin] $y_high [$cell xMax] [$cell yMax]
    }
    incr across
  }
}

# Check that every register of the output stage is in the region
set stage_pattern "^[string map {. \\.} $::env(SLICE_MIN_SUM_INSTANCE).]($::env(SLICE_ECO1_REGISTERS))"
set stage 0
foreach inst [$block getInsts] {
  if {[regexp -- $stage_pattern [$inst getName]]} {
    if {[$inst getGroup] ne $group} {
      utl::error FLW 785 "[$inst getName] of the output stage lies outside the ECO 1 region."
    }
    incr stage
  }
}
set box_area [expr {($x_high - $x_low) * double($y_high - $y_low)}]
utl::info FLW 786 [format "ECO 1 region: %d cells in its group, %d of the output stage, %d across its edge, %.1f um2, %.1f%% dense." \
  $members $stage $across [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $box_area}]]
