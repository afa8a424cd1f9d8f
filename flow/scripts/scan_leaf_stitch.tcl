# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so neighbouring flops on
# different leaves joined at every step, and each such join needed hold buffers. This runs after
# the tree and before timing repair. It keeps each chain's ports, hardened block and length, and
# orders the flops so that a chain leaves a leaf only once that leaf is used up.

source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]

proc ::leaf_stitch_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Find the scan input that a net feeds, directly or through buffers and inverters
proc ::leaf_stitch_next_input {net} {
  set open [list $net]
  for {set next 0} {$next < [llength $open]} {incr next} {
    set current [lindex $open $next]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [::leaf_stitch_is_flop $inst]} {
        return [list $iterm $current]
      }
      if {[$inst isBlock] && [string match scan_in* $pin]} {
        return [list $iterm $current]
      }
      if {[::scan_stitch_pass_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend open [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan ports by index
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(?:\[(\d+)\])?$} [$bterm getName] -> index]} {
    dict set scan_inputs [expr {$index eq "" ? 0 : $index}] $bterm
  } elseif {[regexp {^scan_out(?:\[(\d+)\])?$} [$bterm getName] -> index]} {
    dict set scan_outputs [expr {$index eq "" ? 0 : $index}] $bterm
  }
}
if {[dict size $scan_inputs] == 0 || [dict size $scan_inputs] != [dict size $scan_outputs]} {
  utl::error FLW 770 "[dict size $scan_inputs] scan inputs and [dict size $scan_outputs] scan outputs."
}

# Trace each chain as stitched
# A chain starts at its port or at the scan output of the hardened block that its port feeds.
# It ends on the terminal that leads to its scan output port.
set chains {}
set on_chain {}
foreach k [lsort -integer [dict keys $scan_inputs]] {
  set net [[dict get $scan_inputs $k] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 771 "scan_in\[$k\] is not connected."
  }
  set flops {}
  set source $net
  set start [::scan_stitch_point [dict get $scan_inputs $k]]
  while {1} {
    set found [::leaf_stitch_next_input $net]
    if {$found eq ""} {
      break
    }
    lassign $found iterm feeding
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      if {[llength $flops] > 0} {
        utl::error FLW 772 "Chain $k reaches [$inst getName] after [llength $flops] flops."
      }
      regexp {^scan_in(\[\d+\])?$} [[$iterm getMTerm] getName] -> suffix
      set exit [$inst findITerm "scan_out$suffix"]
      if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
        utl::error FLW 773 "[$inst getName] has no connected scan_out$suffix."
      }
      set net [$exit getNet]
      set source $net
      set start [::scan_stitch_point $exit]
      continue
    }
    if {[llength $flops] == 0} {
      set source $feeding
    }
    if {[dict exists $on_chain $inst]} {
      utl::error FLW 774 "[$inst getName] is on two chains or on a loop."
    }
    dict set on_chain $inst $k
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 775 "Chain $k holds no flop."
  }

  # Find the terminal on the last flop's output that leads to the scan output port
  set port [dict get $scan_outputs $k]
  set terminal ""
  set port_net [$port getNet]
  set back $port_net
  set terminal $port
  while {$back ne "NULL" && $back ne $net} {
    set driver NULL
    foreach candidate [$back getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![::scan_stitch_pass_through $driver]} {
      break
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set terminal $input
        set back [$input getNet]
      }
    }
  }
  if {$back ne $net} {
    utl::error FLW 776 "Chain $k does not reach [$port getName] from [[lindex $flops end] getName]."
  }
  dict set chains $k [list $source $start $terminal [::scan_stitch_point $port] $flops]
}

# Group the flops by clock leaf, the net at their clock pins
set all_flops [dict keys $on_chain]
set leaves {}
foreach flop $all_flops {
  dict lappend leaves [[$flop findITerm CLK] getNet] $flop
}

# Order the leaves along a serpentine of their centres
# Strips about twice the mean leaf spacing tall keep the steps between leaves short.
set centres {}
set x_min 1e18
set y_min 1e18
set x_max -1e18
set y_max -1e18
dict for {leaf flops} $leaves {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [::scan_stitch_point $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  dict set centres $leaf [list $x $y]
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set spread [expr {max(1.0, ($x_max - $x_min + 1.0) * ($y_max - $y_min + 1.0))}]
set strip [expr {max(1.0, 2.0 * sqrt($spread / [dict size $leaves]))}]
set keyed {}
dict for {leaf centre} $centres {
  lassign $centre x y
  set band [expr {int(($y - $y_min) / $strip)}]
  lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $leaf]
}
set leaf_order {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend leaf_order [lindex $item 2]
}

# Walk each leaf's flops from the nearest one onwards
set serpentine {}
set point [dict get $centres [lindex $leaf_order 0]]
foreach leaf $leaf_order {
  set left [dict get $leaves $leaf]
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [::scan_stitch_distance $point [::scan_stitch_point [lindex $left $i]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend serpentine $flop
    set point [::scan_stitch_point $flop]
  }
}

# Cut the serpentine into runs of the chains' lengths, and give each chain the run and the
# direction nearest its two ends
set lengths [lmap k [lsort -integer [dict keys $chains]] {llength [lindex [dict get $chains $k] 4]}]
set runs {}
set start 0
foreach length $lengths {
  lappend runs [lrange $serpentine $start [expr {$start + $length - 1}]]
  incr start $length
}
set pairs {}
dict for {k chain} $chains {
  lassign $chain source from terminal to flops
  for {set r 0} {$r < [llength $runs]} {incr r} {
    set run [lindex $runs $r]
    if {[llength $run] != [llength $flops]} {
      continue
    }
    set first [::scan_stitch_point [lindex $run 0]]
    set last [::scan_stitch_point [lindex $run end]]
    set forward [expr {[::scan_stitch_distance $from $first] + [::scan_stitch_distance $last $to]}]
    set backward [expr {[::scan_stitch_distance $from $last] + [::scan_stitch_distance $first $to]}]
    lappend pairs [list [expr {min($forward, $backward)}] $k $r [expr {$backward < $forward}]]
  }
}
set orders {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost k r reverse
  if {[dict exists $orders $k] || [dict exists $taken $r]} {
    continue
  }
  set run [lindex $runs $r]
  dict set orders $k [expr {$reverse ? [lreverse $run] : $run}]
  dict set taken $r 1
}
if {[dict size $orders] != [dict size $chains]} {
  utl::error FLW 777 "Only [dict size $orders] of [dict size $chains] chains found a run of their length."
}

# Keep synchronizer first stages off the chain ends
dict for {k order} $orders {
  if {[string match *stage_first* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    dict set orders $k $order
  }
}

# Restitch each chain
dict for {k order} $orders {
  lassign [dict get $chains $k] source from terminal to
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set net $source
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
    }
    set net [$qn getNet]
  }
  $terminal disconnect
  $terminal connect $net
}

# Check and report each chain
set stitched 0
dict for {k order} $orders {
  lassign [dict get $chains $k] source from terminal to
  set net $source
  set crossings 0
  set wire 0
  set point $from
  set last NULL
  foreach flop $order {
    lassign [::leaf_stitch_next_input $net] iterm
    if {$iterm eq "" || [$iterm getInst] ne $flop} {
      utl::error FLW 778 "Chain $k does not reach [$flop getName] after [expr {$last eq "NULL" ? "its source" : [$last getName]}]."
    }
    if {$last ne "NULL" && [[$last findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr crossings
    }
    set wire [expr {$wire + [::scan_stitch_distance $point [::scan_stitch_point $flop]]}]
    set point [::scan_stitch_point $flop]
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[$terminal getNet] ne $net} {
    utl::error FLW 779 "Chain $k does not end on its scan output."
  }
  if {[string match *stage_first* [$last getName]]} {
    utl::error FLW 780 "Chain $k ends on the synchronizer stage [$last getName]."
  }
  set wire [expr {($wire + [::scan_stitch_distance $point $to]) / double($dbu)}]
  utl::info FLW 781 [format "Scan chain %d: %d flops on %d leaf changes, wire estimate %.0f um." \
    $k [llength $order] $crossings $wire]
  incr stitched [llength $order]
}
utl::info FLW 782 "Ordered $stitched scan flops on [dict size $leaves] clock leaves into [dict size $orders] chains."
