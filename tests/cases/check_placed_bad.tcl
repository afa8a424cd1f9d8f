# Bad database for the placed gate: a memory moved onto its neighbour and one cell's VDD pin cut, so "macros" and "supplies" must fail.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set first [lindex $memories 0]
set second [lindex $memories 1]
set location [$second getLocation]
puts "Moving [$first getName] onto [$second getName]"
$first setPlacementStatus PLACED
$first setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
$first setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne ""} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        puts "Cutting [$inst getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        break
      }
    }
    break
  }
}
write_db $::env(BAD_ODB)
