# Bad placement for the ECO 1 region check: one new cell moved out of eco1

source flow/eco/eco_steps.tcl
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set region [$block findRegion eco1]
if {$region eq "NULL"} {
  puts "Region case: no region named eco1 in $::env(CASE_ODB)"
  exit 1
}
set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

# Collect the cells that ECO 1 added
set cells {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts "Region case: no cell named eco1_* in $::env(CASE_ODB)"
  exit 1
}

# Move the first one two microns north of the region
set first [lindex $cells 0]
set y_high [lindex [lindex $boxes 0] 3]
lassign [$first getLocation] x y
$first setLocation $x [expr {$y_high + 2 * [$block getDbUnitsPerMicron]}]
puts "Region case: moved [$first getName] of [llength $cells] new cells north of eco1"
check_inside $cells $boxes eco1
