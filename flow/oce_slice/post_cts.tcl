# Memory clocks and timing repair after the tree

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. scripts clock_slew_limit.tcl]
set slew_limit [clock_slew_limit [get_full_name [all_clocks]] $::env(OBJECTS_DIR)]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set master [$inst getMaster]
    break
  }
}

# Drive the clock port's loads from one tree buffer beside the pin
# The tree's first buffers sit about 75 um inside the slice, and the port's driver, a BUFx2 in
# the constraints, reached them with 140 ps of slew at SS. Beside the pin, the port sees one
# buffer input, and the top can drive it with a short wire.
set port_net [[$block findBTerm clk] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads [get_pins [$iterm getName]]
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$core xMax] - [$master getWidth]) * $to_um}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 * $to_um}]
set root_buffer [$block findInst [get_full_name [insert_buffer -buffer_cell [$master getName] \
  -load_pins $port_loads -location [list $root_x $root_y] -buffer_name clkbuf_port -net_name clknet_port]]]
[[$root_buffer findITerm Y] getNet] setSigType CLOCK
estimate_parasitics -placement
utl::info FLW 735 [format "Clock port buffer at (%.1f, %.1f) drives %d loads, slew at the port %.1f ps." \
  $root_x $root_y [llength $port_loads] [get_property [get_ports clk] slew_max]]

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

# Worst slew over a net's pins
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  return $worst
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

# Feed each pair through a chain of the tree's buffers that ends beside its clock pins. The pins
# sit at the memories' north ends, about 90 um from the nearest register leaf, so a leaf net alone
# would reach them with a slew of about 1 ns. The chain starts at the driver of the latest node of
# the register tree that still clocks the pair no later than the registers' mean arrival, with a
# buffer every 60 um, and every pin of the node and the chain must stay within the clock-path slew
# limit. One buffer beside the pins, fed from that node 190 um away, saw 170 ps at SS.
source [file join [file dirname [info script]] .. scripts clock_feed.tcl]

# Hang a chain on a tree node, and return the pair's arrival, the worst slew on the node and the
# chain, and the chain's buffers
proc feed_memories {name master net end output_net probe} {
  lassign [[$net getFirstOutput] getAvgXY] found start_x start_y
  set chain [clock_feed $name $master [list $start_x $start_y] $end 60.0]
  [[lindex $chain 0] findITerm A] connect $net
  [[lindex $chain end] findITerm Y] connect $output_net
  estimate_parasitics -placement
  set slew [net_slew $net]
  foreach buffer $chain {
    set slew [expr {max($slew, [net_slew [[$buffer findITerm Y] getNet]])}]
  }
  return [list [pin_arrival $probe] $slew $chain]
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
  set output_net [odb::dbNet_create $block clknet_memory_$index]
  $output_net setSigType CLOCK
  foreach pin $group {
    [lindex $pin 2] connect $output_net
  }
  set probe [lindex $group 0 2]

  # Try the tree's nodes from the latest driver down, and keep the first that is early enough
  set candidates {}
  foreach net [tree_nets [$block findNet [lindex $group 0 3]]] {
    if {[$net getFirstOutput] ne "NULL"} {
      lappend candidates [list [driver_arrival $net] $net]
    }
  }
  set chosen ""
  set earliest ""
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate start net
    if {$start > $target} {
      continue
    }
    lassign [feed_memories clkbuf_memory_$index $master $net [list $x $y] $output_net $probe] arrival slew chain
    if {$slew <= $slew_limit && ($earliest eq "" || $arrival < [lindex $earliest 0])} {
      set earliest [list $arrival $net]
    }
    if {$arrival <= $target && $slew <= $slew_limit} {
      set chosen [list $arrival $net $slew $chain]
      break
    }
    clock_feed_remove $chain
  }
  if {$chosen eq ""} {
    if {$earliest eq ""} {
      utl::error FLW 736 "No node of the register tree feeds clknet_memory_$index within the clock slew limit."
    }
    set net [lindex $earliest 1]
    lassign [feed_memories clkbuf_memory_$index $master $net [list $x $y] $output_net $probe] arrival slew chain
    set chosen [list $arrival $net $slew $chain]
  }
  lassign $chosen arrival net slew chain
  utl::info FLW 733 [format "Memory clock chain %s on %s: %d buffers, %d memories clocked at %.1f ps, worst slew %.1f ps." \
    clkbuf_memory_$index [$net getName] [llength $chain] [llength $group] $arrival $slew]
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
