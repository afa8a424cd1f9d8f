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

# Remove the stream arbiter's partial blockage
# Global placement has kept the region's density under its cap. Detailed improvement takes any
# blockage as full and then finds no site for the region's own cells (DPL-0400), so the cap goes
# before legalization and the region stays.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    set region [$block findRegion stream_arbiter]
    set region_box [lindex [$region getBoundaries] 0]
    if {[$box xMin] == [$region_box xMin] && [$box yMin] == [$region_box yMin]} {
      odb::dbBlockage_destroy $blockage
      puts "Partial blockage of stream_arbiter removed"
    }
  }
}
