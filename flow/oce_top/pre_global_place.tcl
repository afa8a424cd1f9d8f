# Edge region density caps

# Cap each edge region's placement density with a partial blockage over it
# The placer fills to its target density of 55%, and its pull towards the spine packed the west
# region's cells into its east 20 um at 46 to 58%, while the rest of the region held 23 to 31%.
# That strip is where the region's 1,040 LDPC wires leave it, and 493 gcells along it overflowed in
# the global route (R28). Blocking 35% of a region's sites leaves room for 36% of its area at the
# target density, just above the 32% that its cells take, so they spread over the whole region.
# The blockages are made here, after the tapcell stage's row cutting, and removed before
# legalization (pre_detail_place.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {ldpc_edge formatter_edge} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 819 "The region $name is missing."
  }
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    utl::error FLW 819 "The region $name has [llength $boxes] boxes, not one."
  }
  set box [lindex $boxes 0]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setMaxDensity 65.0
  odb::dbStringProperty_create $block "${name}_blockage" "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  puts [format "Region %s: partial blockage at 65%% over x %.2f to %.2f um, y %.2f to %.2f um" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
