# Scan chain stitching by location

source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]

# Find an instance pin by name
proc ::scan_stitch_pin {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net forward through buffers and inverters, returning the nets reached
proc ::scan_stitch_forward {net} {
  set reached [list $net]
  set open [list $net]
  while {[llength $open] > 0} {
    set open [lassign $open current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![::scan_stitch_pass_through $inst]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend reached [$out getNet]
          lappend open [$out getNet]
        }
      }
    }
  }
  return $reached
}

# Get a flop's output net, creating one if the flop drives nothing
proc ::scan_stitch_output_net {block flop} {
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
    $qn connect $net
  }
  return [$qn getNet]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 731 "No scan flops in [$block getName]."
}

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
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || $chain_count != [dict size $scan_outputs]} {
  utl::error FLW 732 "[$block getName] has $chain_count scan inputs and [dict size $scan_outputs] scan outputs."
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 747 "[llength $flops] scan flops cannot fill $chain_count chains."
}

# Find the hardened blocks with chains of their own
set block_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in(\[\d+\])?$} [[$iterm getMTerm] getName] -> suffix]} {
      if {[::scan_stitch_pin $inst "scan_out$suffix"] eq "NULL"} {
        utl::error FLW 733 "[$inst getName] has [[$iterm getMTerm] getName] but no scan_out$suffix."
      }
      dict set block_inputs $iterm 0
    }
  }
}

# Find where each chain enters the flops
# A chain either starts at its port or passes a hardened block first, which the RTL wires from
# the port. The block's scan output then starts the level's own part of the chain.
set sources {}
set chain_blocks {}
foreach k [lsort -integer [dict keys $scan_inputs]] {
  set port [dict get $scan_inputs $k]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set entry {}
  foreach reached [::scan_stitch_forward $net] {
    foreach iterm [$reached getITerms] {
      if {[dict exists $block_inputs $iterm]} {
        lappend entry $iterm
      }
    }
  }
  if {[dict size $block_inputs] == 0} {
    set source_net [lindex [::scan_stitch_forward $net] end]
    dict set sources $k [list $source_net [::scan_stitch_point $port] [$port getName]]
    continue
  }
  if {[llength $entry] != 1} {
    utl::error FLW 734 "[$port getName] reaches [llength $entry] hardened block scan inputs, not one."
  }
  set entry [lindex $entry 0]
  dict set block_inputs $entry 1
  set inst [$entry getInst]
  regexp {^scan_in(\[\d+\])?$} [[$entry getMTerm] getName] -> suffix
  set exit [::scan_stitch_pin $inst "scan_out$suffix"]
  set exit_net [$exit getNet]
  if {$exit_net eq "NULL"} {
    set exit_net [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
    $exit connect $exit_net
  } elseif {[llength [$exit_net getITerms]] > 1 || [llength [$exit_net getBTerms]] > 0} {
    utl::error FLW 735 "[$inst getName]/scan_out$suffix already drives [$exit_net getName]."
  }
  dict set sources $k [list $exit_net [::scan_stitch_point $exit] [$port getName]]
  dict set chain_blocks $k "[$inst getName] scan_in$suffix to scan_out$suffix"
}
dict for {iterm used} $block_inputs {
  if {!$used} {
    utl::error FLW 736 "No scan input port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
}

# Find the terminal that each chain must drive
# The RTL ties each scan output low, possibly through a port buffer. The terminal next to the tie
# is moved onto the chain, and the tie goes if nothing else uses it.
set sinks {}
foreach k [lsort -integer [dict keys $scan_outputs]] {
  set port [dict get $scan_outputs $k]
  set terminal $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    if {![::scan_stitch_pass_through $inst]} {
      utl::error FLW 737 "[$port getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not by a tie."
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set terminal $iterm
        set net [$iterm getNet]
      }
    }
  }
  dict set sinks $k [list $terminal [::scan_stitch_point $port] [$port getName]]
}

# Order the flops along a serpentine
# Strips about twice the mean flop spacing tall keep both the links along a strip and the turns
# between strips short. The spacing is taken over the bins that hold flops, because flops
# cluster and the empty parts of the die would otherwise make the strips too tall.
set y_min 1e18
set x_min 1e18
foreach flop $flops {
  lassign [::scan_stitch_point $flop] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
}
set die [$block getDieArea]
set bin [expr {max(1, int(sqrt(double([$die dx]) * [$die dy] / [llength $flops])))}]
set bins {}
foreach flop $flops {
  lassign [::scan_stitch_point $flop] x y
  dict set bins [expr {($x - $x_min) / $bin}],[expr {($y - $y_min) / $bin}] 1
}
set area [expr {double([dict size $bins]) * $bin * $bin}]
set strip [expr {max(1, int(2.0 * sqrt($area / [llength $flops])))}]
set keyed {}
foreach flop $flops {
  lassign [::scan_stitch_point $flop] x y
  set row [expr {($y - $y_min) / $strip}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  lappend keyed [list $row $along $flop]
}
set serpentine {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend serpentine [lindex $item 2]
}

# Cut the serpentine into balanced runs
set runs {}
set total [llength $serpentine]
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set end [expr {($i + 1) * $total / $chain_count}]
  lappend runs [lrange $serpentine $start [expr {$end - 1}]]
  set start $end
}

# Give each chain the run, and the direction, nearest its two ends
set pairs {}
foreach k [dict keys $sources] {
  set from [lindex [dict get $sources $k] 1]
  set to [lindex [dict get $sinks $k] 1]
  for {set r 0} {$r < $chain_count} {incr r} {
    set first [::scan_stitch_point [lindex $runs $r 0]]
    set last [::scan_stitch_point [lindex $runs $r end]]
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

# Keep synchronizer first stages off the chain ends
# The first stage samples an asynchronous input, so it must be followed by another flop.
dict for {k order} $orders {
  if {[string match *stage_first* [[lindex $order end] getName]]} {
    if {[llength $order] < 2} {
      utl::error FLW 738 "Chain $k holds only the synchronizer stage [[lindex $order end] getName]."
    }
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    dict set orders $k $order
  }
}

# Stitch each chain
dict for {k order} $orders {
  lassign [dict get $sources $k] net point
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [::scan_stitch_output_net $block $flop]
  }

  # Move the scan output off its tie
  set terminal [lindex [dict get $sinks $k] 0]
  set tie_net [$terminal getNet]
  $terminal disconnect
  $terminal connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Trace every chain through the netlist and report it
set seen {}
set stitched 0
foreach k [lsort -integer [dict keys $orders]] {
  lassign [dict get $sources $k] net from source_name
  lassign [dict get $sinks $k] terminal to sink_name
  set length 0
  set wire 0
  set point $from
  set last NULL
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne "NULL"} {
          utl::error FLW 739 "Net [$net getName] feeds two scan inputs."
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {[dict exists $seen $next]} {
      utl::error FLW 740 "[$next getName] is on two chains or on a loop."
    }
    dict set seen $next $k
    set wire [expr {$wire + [::scan_stitch_distance $point [::scan_stitch_point $next]]}]
    set point [::scan_stitch_point $next]
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if {[$terminal getNet] ne $net} {
    utl::error FLW 741 "Chain $k ends at net [$net getName], which does not reach $sink_name."
  }
  if {$last ne "NULL" && [string match *stage_first* [$last getName]]} {
    utl::error FLW 742 "Chain $k ends on the synchronizer stage [$last getName]."
  }
  set wire [expr {($wire + [::scan_stitch_distance $point $to]) / double($dbu)}]
  set through ""
  if {[dict exists $chain_blocks $k]} {
    set through ", [dict get $chain_blocks $k]"
  }
  utl::info FLW 743 [format "Scan chain %d: %s%s, %d flops, to %s, wire estimate %.0f um." \
    $k $source_name $through $length $sink_name $wire]
  incr stitched $length
}
if {$stitched != [llength $flops]} {
  foreach flop $flops {
    if {![dict exists $seen $flop]} {
      utl::warn FLW 744 "[$flop getName] is on no chain."
    }
  }
  utl::error FLW 745 "$stitched of [llength $flops] scan flops are on a chain."
}
utl::info FLW 746 "Stitched [llength $flops] scan flops into $chain_count chains."
