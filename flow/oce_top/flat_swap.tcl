# Vt swaps on the routed top for the slice inputs that flat timing finds short of setup
#
# The last routed repair round mends hold and slews at the slice inputs with new cells
# (flat_boundary.tcl), but a stronger driver did little for a setup miss behind a long wire: on
# build u's sixth round the BUFx6f that replaced input1684's BUFx2 took scan_in[3]'s flat setup
# into u_slice1 only from -8.0 to -1.1 ps at SS, since the wire's own resistance holds the slew at
# the slice's input buffer (R20). This stage reads the flat timing list of the last round's
# extraction, and for each slice input within TOP_FLAT_SETUP_MARGIN of missing setup at SS it swaps
# the chain of buffers and delay cells that drives the pin from the top's side (each cell driving
# the next alone) to the SLVT cell of the same size. An RVT or LVT cell and its SLVT twin have the
# same outline and pin shapes, which this stage checks, so the routed wires stay as they are. A
# slice input is left alone where flat hold at FF through it has less than twice the hold margin.
#
# First, though, boundary_repeat.tcl puts repeaters on the long wires across the boundary that
# the last round's flat timing finds over their slew limit, and their nets are routed and the top
# extracted again (R25). A second step (top_vt_swap.tcl, in a process of its own with the
# libraries and the last extraction loaded) then mends the top's own last setup and hold misses
# in func by Vt swaps alone, which need no new route either, and a third (top_vt_shift.tcl) times
# shift hold at FF after them.

source [file join [file dirname [file normalize [info script]]] flat_boundary.tcl]
set flow_dir [file dirname [file normalize [info script]]]

# The rounds' files lie beside TOP_ODB, and the flow's variables in the objects folder beside it
set results [file dirname [file normalize $::env(TOP_ODB)]]
set vars [regsub {/results/} $results /objects/]/vars.tcl
set logs [regsub {/results/} $results /logs/]
if {![file exists $vars]} {
  utl::error FLW 951 "Vt swap: no $vars"
}
set ::env(TOP_VARS) $vars

# Put repeaters on the long boundary wires first (boundary_repeat.tcl), route their nets and
# extract the top again, so that the swaps below time the new wires
# Each step runs in a process of its own. The route is the rounds' (the changed nets, and the
# whole top where they stall).
# A routed and extracted result newer than TOP_ODB is kept, since its route takes about 40 minutes.
set placed $results/5_4_repair_placed.odb
set boundary $results/5_4_boundary.odb
if {[file exists $boundary] && [file exists [file rootname $boundary].spef]
    && [file mtime $boundary] > [file mtime $::env(TOP_ODB)]} {
  puts "Flat swap: boundary repeaters kept, $boundary is newer than $::env(TOP_ODB)"
  set ::env(TOP_ODB) $boundary
} else {
  file delete $placed $boundary [file rootname $boundary].spef
  exec openroad -no_init -exit -threads [ord::thread_count] -log $logs/5_4_boundary.log \
    [file join $flow_dir boundary_repeat.tcl] >@ stdout 2>@ stderr
}
if {[file exists $placed] && ![file exists $boundary]} {
  if {![info exists ::env(TOP_REPAIR_ROUTE_PASSES)]} {
    set ::env(TOP_REPAIR_ROUTE_PASSES) 16
  }
  set ::env(TOP_REPAIR_ROUTE_STEPS) {changed whole}
  exec openroad -no_init -exit -threads [ord::thread_count] -log $logs/5_4_boundary_route.log \
    [file join $flow_dir route_repair_route.tcl] >@ stdout 2>@ stderr
  set ::env(TOP_ODB) $results/5_4_repair.odb
  set ::env(TOP_SPEF) [file rootname $boundary].spef
  exec openroad -no_init -exit -threads [ord::thread_count] -log $logs/5_4_boundary_extract.log \
    [file join $flow_dir route_repair_extract.tcl] >@ stdout 2>@ stderr
  file rename -force $results/5_4_repair.odb $boundary
  set ::env(TOP_ODB) $boundary
  puts "Flat swap: boundary repeaters routed and extracted, the swaps start from $::env(TOP_ODB)"
}

set hold_margin $::env(TOP_FLAT_HOLD_MARGIN)
set setup_margin $::env(TOP_FLAT_SETUP_MARGIN)
read_db $::env(TOP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set entries [top_flat_read_list $::env(TOP_FLAT_LIST)]

# The SLVT twin of a buffer or delay cell (vt_twin.tcl checks its outline and pin shapes)
source [file join [file dirname [file normalize [info script]]] vt_twin.tcl]
proc slvt_twin {master} {
  if {![regexp {^(BUF|HB)\S*_ASAP7_75t_(R|L)$} [$master getName]]} {
    return NULL
  }
  return [vt_twin $master SL]
}

set swapped 0
set listed 0
dict for {key slack} $entries {
  lassign [split $key ,] check port
  if {$check ne "setup" || $slack >= $setup_margin} {
    continue
  }
  incr listed
  if {![dict exists $entries through_hold,$port]} {
    utl::error FLW 943 "Flat timing lists setup on $port but no hold slack through it."
  }
  set through_hold [dict get $entries through_hold,$port]
  if {$through_hold < 2 * $hold_margin} {
    utl::warn FLW 944 [format "Flat swap: %s setup %.1f ps not mended, hold %.1f ps through it" $port $slack $through_hold]
    continue
  }
  lassign [split $port /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 945 "Flat timing lists $port, which the top does not have."
  }
  # Walk back from the pin along cells that drive the next one alone
  set net [$iterm getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [slvt_twin [$cell getMaster]] eq "NULL"} {
      break
    }
    lappend chain $cell
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {[llength $chain] == 0} {
    utl::warn FLW 946 [format "Flat swap: %s setup %.1f ps not mended, no buffer or delay cell drives it alone" $port $slack]
    continue
  }
  foreach cell $chain {
    set from [[$cell getMaster] getName]
    set twin [slvt_twin [$cell getMaster]]
    $cell swapMaster $twin
    puts [format "Flat swap: %s setup %.1f ps, hold %.1f ps through it: %s from %s to %s" $port $slack \
      $through_hold [$cell getName] $from [$twin getName]]
    incr swapped
  }
}
puts "Flat swap: $listed slice inputs short of setup, $swapped cells swapped to SLVT"
write_db $::env(TOP_OUT_ODB)

# The top's own last misses, timed on the last extraction, in a process of its own
set spef [file rootname [file normalize $::env(TOP_ODB)]].spef
if {![file exists $spef]} {
  utl::error FLW 951 "Vt swap: no $spef"
}
set ::env(TOP_SPEF) $spef
set ::env(TOP_SWAP_ODB) $::env(TOP_OUT_ODB)
set log [regsub {/results/} $results /logs/]/5_4_vt_swap.log
file mkdir [file dirname $log]
puts "Flat swap: the top's own misses next, log $log"
exec openroad -no_init -exit -threads [ord::thread_count] -log $log \
  [file join [file dirname [file normalize [info script]]] top_vt_swap.tcl] >@ stdout 2>@ stderr

# Shift hold after those swaps, in a process of its own with the fast corner and shift loaded
set log [regsub {/results/} $results /logs/]/5_4_vt_shift.log
puts "Flat swap: shift hold after the swaps next, log $log"
exec openroad -no_init -exit -threads [ord::thread_count] -log $log \
  [file join [file dirname [file normalize [info script]]] top_vt_shift.tcl] >@ stdout 2>@ stderr
