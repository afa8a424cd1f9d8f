# Bad slice for the layout figures: the ECO 1 region packed to 60%

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set region [$block findRegion eco1]
if {$region eq "NULL"} {
  puts "Dense region case: no region named eco1 in $::env(CASE_ODB)"
  exit 1
}
set box [lindex [$region getBoundaries] 0]

# Add placed flops on the region's rows, left to right, until the cells cover 60% of it
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set wanted [expr {0.6 * [$box getDX] * double([$box getDY])}]
set used 0.0
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
      && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]
      && ![[$inst getMaster] isFiller]} {
    set used [expr {$used + [$cell getDX] * double([$cell getDY])}]
  }
}
set added 0
set x [$box xMin]
set y [$box yMin]
while {$used < $wanted} {
  if {$x + [$master getWidth] > [$box xMax]} {
    set x [$box xMin]
    incr y [$master getHeight]
  }
  set inst [odb::dbInst_create $block $master dense_region_$added]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  incr x [$master getWidth]
  incr added
}
puts "Dense region case: added $added flops, cells now cover [format %.1f [expr {100.0 * $used / ([$box getDX] * double([$box getDY]))}]]% of eco1"
write_db $::env(CASE_BAD_ODB)
