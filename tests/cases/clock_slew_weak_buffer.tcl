# Bad slice for the clock slew check: the busiest buffer of the tree swapped to a BUFx2

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Find the tree buffer that drives the most register clock pins
set busiest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
  if {$loads > $most} {
    set busiest $inst
    set most $loads
  }
}
if {$busiest eq ""} {
  error "No clock tree buffer in $::env(CASE_ODB)"
}

# Swap it for the weakest buffer that the flow may use
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "Swapping [$busiest getName] ([[$busiest getMaster] getName], $most loads) to [$weak getName]"
$busiest swapMaster $weak
write_db $::env(CASE_BAD_ODB)
