# Macros off the clock tree

# Take the status memories' and the slices' clock pins off the root net before the tree is
# built. The tree builder would otherwise put all of them on one macro tree and balance it
# against the registers coarsely, which clocks the memories well ahead of their registers.
# clock_balance.tcl hangs each one back on the tree at the point that suits it.
set ::top_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeram7_128x64" && $master ne "oce_slice"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 821 "Macro [$inst getName] has no clock."
  }
  lappend ::top_macro_clocks [list [$inst getName] [$clock_net getName]]
  $clock_pin disconnect
  puts "Macro [$inst getName]: clock pin taken off [$clock_net getName]"
}
if {[llength $::top_macro_clocks] != 6} {
  utl::error FLW 822 "Expected 4 slices and 2 status memories, found [llength $::top_macro_clocks]."
}

# Split clock gates into local gates
# A gate that drives registers across the band or the spine needs a deep tree of its own, so it
# is clocked far ahead of its registers and its enable path, which often starts at a ready
# input, loses that time. Each gate is copied once for every local group of at most 16
# registers within 25 um, found by halving the group along its longer side. Each copy is an
# ICGx3 at its group's centre and drives its registers without a tree below it.
set gate_span_limit 25.0
set gate_group_limit 16
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc top_split_group {sinks span_limit group_limit dbu} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {($width + $height <= $span_limit && [llength $sinks] <= $group_limit) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [top_split_group [lrange $sorted 0 [expr {$half - 1}]] $span_limit $group_limit $dbu] \
    [top_split_group [lrange $sorted $half end] $span_limit $group_limit $dbu]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [top_split_group $sinks $gate_span_limit $gate_group_limit $dbu]
  $gate swapMaster $gate_master
  set master $gate_master
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_local$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_local$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "Clock gate [$gate getName]: [llength $sinks] registers in [llength $groups] local gates"
}
puts "Clock gates: [llength $gates] gates, $copies local copies added"

# Place the clock root at the centre of its sinks and fix it there
# The tree builder clones any non-buffer cell that drives a clock net with long Steiner edges, and
# it takes the clock multiplexer for such a gate. Its clone then drives every register beyond
# the long edge without a tree (826 registers in one run, 1.2 ns late). A fixed driver is not
# cloned, so the multiplexer is put where the tree builder would move it and held there.
set root_net [$block findNet clk_root]
set root_driver [[$root_net getFirstOutput] getInst]
set xs {}
set ys {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - [[$root_driver getMaster] getWidth] / 2}]
set root_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - [[$root_driver getMaster] getHeight] / 2}]
$root_driver setLocation $root_x $root_y
$root_driver setPlacementStatus PLACED
detailed_placement
$root_driver setPlacementStatus FIRM
puts "Clock root [$root_driver getName] fixed at [$root_driver getLocation]"
