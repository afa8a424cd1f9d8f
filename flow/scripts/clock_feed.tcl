# Clock feed chains

# Build a chain of clock buffers from one point to another (in database units): one at the start
# and one every spacing microns or less along an L-shaped path, the last at the end. The path
# turns at whichever corner lies outside the macros. Return the buffers from the first to the
# last; the caller connects the first one's input and the last one's output. The chain keeps a
# long clock wire in short pieces, each driven by a tree buffer, so that no piece's far end sees
# more slew than one buffer into about spacing microns.
proc clock_feed {name master from to spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $from start_x start_y
  lassign $to end_x end_y

  # Turn at a corner outside the macros, across first where both are free
  set corner [list $end_x $start_y]
  foreach candidate [list [list $end_x $start_y] [list $start_x $end_y]] {
    lassign $candidate x y
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      set corner $candidate
      break
    }
  }
  lassign $corner corner_x corner_y
  set first_leg [expr {abs($corner_x - $start_x) + abs($corner_y - $start_y)}]
  set length [expr {$first_leg + abs($end_x - $corner_x) + abs($end_y - $corner_y)}]
  set pieces [expr {max(1, int(ceil($length / double($spacing * $dbu))))}]

  # Place a buffer at the start, at each piece's end and at the end
  set buffers {}
  for {set index 0} {$index <= $pieces} {incr index} {
    set along [expr {$length * $index / double($pieces)}]
    if {$along <= $first_leg} {
      set fraction [expr {$first_leg > 0 ? $along / $first_leg : 0.0}]
      set x [expr {$start_x + ($corner_x - $start_x) * $fraction}]
      set y [expr {$start_y + ($corner_y - $start_y) * $fraction}]
    } else {
      set fraction [expr {($along - $first_leg) / ($length - $first_leg)}]
      set x [expr {$corner_x + ($end_x - $corner_x) * $fraction}]
      set y [expr {$corner_y + ($end_y - $corner_y) * $fraction}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {[llength $buffers] > 0} {
      set net [odb::dbNet_create $block ${name}_net_$index]
      $net setSigType CLOCK
      [[lindex $buffers end] findITerm Y] connect $net
      [$buffer findITerm A] connect $net
    }
    lappend buffers $buffer
  }
  return $buffers
}

# Take a chain out again, with the nets between its buffers
proc clock_feed_remove {buffers} {
  set nets {}
  foreach buffer [lrange $buffers 0 end-1] {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
