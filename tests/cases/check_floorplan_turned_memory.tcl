# Bad database for the floorplan check: the P memory turned to R0, so "memory orientation" must fail.
read_db $::env(SLICE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *memory_p* [$inst getName]]} {
    puts "Turning [$inst getName] from [$inst getOrient] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(SLICE_BAD_ODB)
