# Edge regions released before legalization

# The edge regions have placed the interface logic at its pins. Repair buffers join no group, so a
# region would push every buffer that repair put beside the pins out of it, often farther than the
# legalizer may move a cell. The regions are therefore removed once global placement is done, and
# legalization keeps the cells where they are.
set block [ord::get_db_block]
foreach name {ldpc_edge formatter_edge} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    utl::error FLW 813 "The region group $name is missing."
  }
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  puts "Region $name released: [llength $members] cells"
}

# Give the stream arbiter's group its region and remove the partial blockage
# Detailed improvement takes any blockage as full and then finds no site for the region's own
# cells (DPL-0400), so the cap goes before legalization. Global placement has kept the region's
# density under it.
set group [$block findGroup stream_arbiter]
if {$group eq "NULL"} {
  utl::error FLW 815 "The group stream_arbiter is missing."
}
lassign [[odb::dbStringProperty_find $group region_box] getValue] x_low y_low x_high y_high
set region [odb::dbRegion_create $block stream_arbiter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
$region addGroup $group
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] < 100.0 && [$blockage getInstance] eq "NULL"
      && [$box xMin] == $x_low && [$box yMin] == $y_low} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 816 "Found $removed partial blockages on the stream arbiter's region."
}
puts "Region stream_arbiter: [llength [$group getInsts]] cells, partial blockage removed"
