# ECO 1 region during global routing

# Take the region's group apart and keep the region
# Repair at global routing adds buffers, and the detailed placer could not move one that landed
# inside the region back out (DPL-0036). The post-route hook builds the group again.
set block [ord::get_db_block]
set region [$block findRegion $::env(SLICE_ECO1_REGION)]
if {$region eq "NULL"} {
  utl::error FLW 783 "No region named $::env(SLICE_ECO1_REGION) before global routing."
}
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
