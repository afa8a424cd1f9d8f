# Memory clocks and timing repair after the tree

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set_propagated_clock [all_clocks]

# Collect the nets of the register tree below a clock net, through the tree's buffers. Clock
# gates end the walk, because the memories run ungated.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
  return 0.0
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Measure the registers' mean clock arrival at SS, which the memories must not trail
set total 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
    incr registers
  }
}
set target [expr {$total / $registers}]
utl::info FLW 734 [format "Mean clock arrival at %d registers: %.1f ps." $registers $target]

# Group the memories whose clock pins face each other across a pin channel
set pins {}
foreach entry $::slice_memory_clocks {
  lassign $entry inst root_name
  set clock_pin [$inst findITerm clk]
  lappend pins [list [lindex [$clock_pin getAvgXY] 1] [lindex [$clock_pin getAvgXY] 2] $clock_pin $root_name]
}
set groups {}
set group {}
set last_x ""
foreach pin [lsort -integer -index 0 $pins] {
  if {$last_x ne "" && ([lindex $pin 0] - $last_x) * $to_um > 20.0} {
    lappend groups $group
    set group {}
  }
  lappend group $pin
  set last_x [lindex $pin 0]
}
lappend groups $group

# Give each pair one clock buffer of the tree's kind beside its clock pins. The pins sit at the
# memories' north ends, about 90 um from the nearest register leaf, so a leaf net alone would
# reach them with a slew of about 1 ns. The buffer is fed from the latest node of the register
# tree that still clocks the pair no later than the registers' mean arrival.
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set master [$inst getMaster]
    break
  }
}
set index 0
foreach group $groups {
  set x 0
  set y 0
  foreach pin $group {
    incr x [lindex $pin 0]
    incr y [lindex $pin 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group] - int(3.0 / $to_um)}]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clknet_memory_$index]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  foreach pin $group {
    [lindex $pin 2] connect $output_net
  }
  set input [$buffer findITerm A]
  set probe [lindex $group 0 2]

  # Try the tree's nodes from the latest driver down, and keep the first that is early enough
  set candidates {}
  foreach net [tree_nets [$block findNet [lindex $group 0 3]]] {
    lappend candidates [list [driver_arrival $net] $net]
  }
  set chosen ""
  set earliest ""
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate start net
    if {$start > $target} {
      continue
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $probe]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $net]
    }
    if {$arrival <= $target} {
      set chosen [list $arrival $net]
      break
    }
    $input disconnect
  }
  if {$chosen eq ""} {
    set chosen $earliest
    $input connect [lindex $chosen 1]
  }
  estimate_parasitics -placement
  utl::info FLW 733 [format "Memory clock buffer %s on %s: %d memories clocked at %.1f ps, slew %.1f ps." \
    [$buffer getName] [[lindex $chosen 1] getName] [llength $group] [pin_arrival $probe] \
    [get_property [get_pins [$probe getName]] slew_max]]
  incr index
}
global_connect

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] .. scripts scan_leaf_stitch.tcl]

# Read the SDC again now that the tree is built, so that every port budget counts from the
# registers' mean clock arrival, then repair against it.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Repair hold with the kit's delay cells where setup has room
# The platform's list bars every xp cell, and with it HB1xp67 to HB4xp67, so hold was
# repaired with chains of BUFx2. With the delay cells free everywhere, one HB4xp67 took 157 ps at
# SS on the P memory's write data and left it 22 ps of setup (R13a), so they go only
# where 200 ps of setup remain, as on the scan joins. The SLVT delay cells stay barred for the Vt
# mix.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -setup_margin 200 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells
repair_timing_helper
detailed_placement
check_placement -verbose
