# Long and crowded nets of the clock tree

# Split the tree's nets whose far loads would see too much slew, before the balance, which then
# sees the new buffers' delay. The tree builder joins sink clusters to its last branch points by
# wire, and on the placement estimate one buffer drove leaf buffers 100 to 145 um away with 146 ps
# of slew at SS, and another drove 22 leaf buffers with 82 ps. First every net with loads more
# than 60 um from its driver gets a tree buffer in front of those loads, 54 um along the way to
# their centre or at the centre where that is nearer. Then, in up to three rounds, every net
# with a load over 90% of the clock-path slew limit gets a tree buffer in front of its farther
# half. The balance later drives some of these nets through a BUFx4 delay buffer, hence the 10%
# kept in hand.
source [file join [file dirname [file normalize [info script]]] .. scripts clock_slew_limit.tcl]
set wire_limit 60.0
set wire_slew [expr {0.9 * [clock_slew_limit [get_full_name [all_clocks]] $::env(OBJECTS_DIR)]}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set wire_master [[$inst getMaster] getName]
    break
  }
}

# The nets of the tree, from the root through its buffers and inverters
proc top_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc top_wire_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Put a tree buffer in front of some loads of a net, near their centre, and return its net
proc top_wire_split {net loads master limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
  set fraction [expr {$distance > 0.9 * $limit ? 0.9 * $limit / $distance : 1.0}]
  set x [expr {($driver_x + ($centre_x - $driver_x) * $fraction) / $dbu}]
  set y [expr {($driver_y + ($centre_y - $driver_y) * $fraction) / $dbu}]
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $master \
    -load_pins [lmap iterm $loads {top_wire_pin $iterm}] -location [list $x $y] \
    -buffer_name clkwire -net_name clkwire_net]]]
  set output_net [[$buffer findITerm Y] getNet]
  $output_net setSigType CLOCK
  return $output_net
}

# Group far loads so that each group fits within the wire limit of its centre
# Loads on both sides of a driver have their centre near it, so one buffer at that centre left
# the same far loads on its own net, again and again. Halving a group across its longer side at
# the median ends that.
proc top_wire_groups {loads limit dbu} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $loads] < 2 || $width + $height <= $limit} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set sorted [lmap entry $sorted {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [top_wire_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $dbu] \
    [top_wire_groups [lrange $sorted $half end] $limit $dbu]]
}

# Split the long nets
set root [$block findNet clk_root]
set pending [top_tree_nets $root]
set long 0
while {[llength $pending] > 0 && $long < 2000} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal] && (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $wire_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    foreach group [top_wire_groups $far $wire_limit $dbu] {
      lappend pending [top_wire_split $net $group $wire_master $wire_limit]
      incr long
    }
    lappend pending $net
  }
}
if {[llength $pending] > 0} {
  utl::error FLW 748 "Clock wires: $long tree buffers put in and [llength $pending] nets still to check."
}

# Split the crowded nets, the farther half of the loads at a time
set crowded 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set split 0
  foreach net [top_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        set worst [expr {max($worst, [get_property [top_wire_pin $iterm] slew_max])}]
      }
    }
    if {$worst <= $wire_slew || [llength $loads] < 2} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set farther [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $entry 1}]
    top_wire_split $net $farther $wire_master $wire_limit
    incr split
  }
  incr crowded $split
  if {$split == 0} {
    break
  }
}
estimate_parasitics -placement
puts [format "Clock wires: %d tree buffers in front of loads beyond %.0f um, %d in front of loads over %.1f ps" \
  $long $wire_limit $crowded $wire_slew]
