# Clock balance to the slices' insertion delay

# Every register sink should see the clock at one target time at both corners, and each slice's
# clock pin that time less the slice's own insertion delay. The tree builder balances the
# free-running tree and each gated tree on its own, which leaves gated port registers well apart
# from the rest. Delay buffers are therefore added top-down in front of each branch that arrives
# early, and the pass is repeated on the new arrivals.
# A branch that is balanced at the slow corner alone can be late at the fast one, because wire
# delay scales far less between the corners than cell delay (R8: fmt_skid 90 ps early at SS and
# 65 ps late at FF). Each branch therefore gets only the delay that keeps it on time at both.
set ::delay_cell BUFx4_ASAP7_75t_L
set ::late_tolerance {10.0 25.0}
set ::register_tolerance 40.0
set ::port_tolerance 15.0
set ::port_skew_limit 50.0

# Delay of one buffer of a chain, slow and fast, with the constraints' derates
# Measured on the delay buffers of build i's tree (R8), which drive short wires.
set ::delay_step {28.0 14.5}

proc top_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Read a pin's clock arrival at each corner
# The late arrival is the slow corner's and the early one the fast corner's.
proc top_arrival {iterm} {
  global top_arrivals
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $top_arrivals $key]} {
    set pin [top_sta_pin $iterm]
    dict set top_arrivals $key [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return [dict get $top_arrivals $key]
}

proc top_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Read the slice's insertion delay from one of its views
# The view gives the shortest and longest clock path inside the slice, and the slice's tree
# balances them, so the mean of the two rise values stands for its registers.
proc top_slice_latency {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {[regexp "timing_type *: *$kind;\[^\}\]*cell_rise\[^\"\]*\"(\[0-9.eE+-\]+)\"" $text -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return 0.0
  }
  if {[llength $values] != 2} {
    utl::error FLW 831 "The slice view $lib_file gives only part of its clock tree path."
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set slice_fast_lib [lsearch -inline -glob $::env(FAST_LIB_FILES) *oce_slice*]
if {$slice_fast_lib eq ""} {
  utl::error FLW 832 "No fast view of the slice among FAST_LIB_FILES."
}
set ::slice_latency [list [top_slice_latency $::env(SLICE_SLOW_LIB)] [top_slice_latency $slice_fast_lib]]
puts [format "Slice insertion delay from its views: %.1f ps slow, %.1f ps fast" {*}$::slice_latency]

# Find the port registers
source [file join [file dirname [file normalize [info script]]] port_registers.tcl]
set ::port_registers [top_port_registers]
puts "Port registers: [dict size $::port_registers]"

# Collect the sinks below a clock net, with the time at which each should see the clock
# Each entry is {iterm arrivals offsets}: flops and memories at the target, slices earlier by
# their insertion delay.
proc top_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {ICG*} $master]} {
      set below [top_output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[top_sinks_below $below]
      }
    } else {
      lappend sinks {*}[top_sinks_below_pin $iterm]
    }
  }
  return $sinks
}

proc top_sinks_below_pin {iterm} {
  global slice_latency
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "oce_slice"} {
    return [list [list $iterm [top_arrival $iterm] [lmap latency $slice_latency {expr {-$latency}}]]]
  } elseif {[string match {SDFH*} $master] || [string match {fakeram*} $master]} {
    return [list [list $iterm [top_arrival $iterm] {0.0 0.0}]]
  }
  return {}
}

# Add delay in front of one load pin, next to the pin's driver
# The buffer then drives the wire to the load with a sharp edge, so the wire adds about as little
# at one corner as at the other. At the load, it hung on the wire's slow edge (R8).
set ::top_delay_count 0
proc top_add_delay {iterm count} {
  global delay_cell top_delay_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [$driver getAvgXY] found x y
    }
    incr top_delay_count
    insert_buffer -buffer_cell $delay_cell -load_pins [list [top_sta_pin $iterm]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdelay_$top_delay_count -net_name clkdelay_net_$top_delay_count
    [$iterm getNet] setSigType CLOCK
  }
}

# Choose the delay count for one register pin
# It is the count that brings the pin nearest the target at the worse of the two corners, if that
# gains more than the tolerance.
proc top_register_count {needs tolerance} {
  global delay_step
  set best_count 0
  set best_error [tcl::mathfunc::max {*}[lmap need $needs {expr {abs($need)}}]]
  set start_error $best_error
  for {set count 1} {$count <= 8} {incr count} {
    set error 0.0
    foreach need $needs step $delay_step {
      set error [expr {max($error, abs($need - $count * $step))}]
    }
    if {$error < $best_error} {
      set best_count $count
      set best_error $error
    }
  }
  if {$start_error <= $tolerance || $start_error - $best_error < $tolerance / 2} {
    return 0
  }
  return $best_count
}

# Give each branch the delay that its earliest-needing sink allows
# A branch is a buffer, gate or sink pin on the net. Its need at each corner is the least
# lateness of the sinks below it against the target, less what was already added above. A shared
# branch gets no more than the need at either corner allows, within a small tolerance.
proc top_balance_net {net target above} {
  global delay_step late_tolerance register_tolerance port_tolerance port_registers
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below "NULL"
    if {[string match {BUF*} $master] || [string match {ICG*} $master]} {
      set below [top_output_net $inst]
      if {$below eq "NULL"} {
        continue
      }
      set branch [top_sinks_below $below]
    } else {
      set branch [top_sinks_below_pin $iterm]
    }
    if {[llength $branch] == 0} {
      continue
    }
    set needs {1e9 1e9}
    foreach sink $branch {
      lassign $sink sink_pin arrivals offsets
      foreach corner {0 1} {
        lset needs $corner [expr {min([lindex $needs $corner], \
          [lindex $target $corner] + [lindex $offsets $corner] - [lindex $arrivals $corner])}]
      }
    }
    set needs [lmap need $needs done $above {expr {$need - $done}}]
    if {$below ne "NULL" || $master eq "oce_slice" || [string match {fakeram*} $master]} {
      set count 1000
      foreach need $needs step $delay_step tolerance $late_tolerance {
        set count [expr {min($count, int(floor(($need + $tolerance) / $step)))}]
      }
      set count [expr {max($count, 0)}]
    } else {
      set tolerance [expr {[dict exists $port_registers [$inst getName]] ? $port_tolerance : $register_tolerance}]
      set count [top_register_count $needs $tolerance]
    }
    if {$count > 0} {
      top_add_delay $iterm $count
      incr added $count
    }
    if {$below ne "NULL"} {
      set done [lmap value $above step $delay_step {expr {$value + $count * $step}}]
      incr added [top_balance_net $below $target $done]
    }
  }
  return $added
}

# Report the arrivals of the register sinks and the slices' clock pins at each corner
# The port registers' spread from the mean of all registers is what the port budgets see.
proc top_report_balance {root_net label} {
  global slice_latency port_registers port_skew_limit
  foreach corner {0 1} name {slow fast} {
    set flops {}
    set ports {}
    set slices {}
    foreach sink [top_sinks_below $root_net] {
      lassign $sink iterm arrivals offsets
      set inst [$iterm getInst]
      set arrival [lindex $arrivals $corner]
      if {[[$inst getMaster] getName] eq "oce_slice"} {
        lappend slices [list [$inst getName] $arrival]
      } elseif {[string match {SDFH*} [[$inst getMaster] getName]]} {
        lappend flops $arrival
        if {[dict exists $port_registers [$inst getName]]} {
          lappend ports [list [$inst getName] $arrival]
        }
      }
    }
    set flops [lsort -real $flops]
    set count [llength $flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / $count}]
    puts [format "Clock balance %s, %s: %d register sinks from %.1f to %.1f ps, mean %.1f, 2%% to 98%% %.1f to %.1f" \
      $label $name $count [lindex $flops 0] [lindex $flops end] $mean \
      [lindex $flops [expr {int(0.02 * $count)}]] [lindex $flops [expr {int(0.98 * $count)}]]]
    set worst {"" 0.0}
    set over 0
    foreach port $ports {
      lassign $port port_name arrival
      set off [expr {$arrival - $mean}]
      if {abs($off) > abs([lindex $worst 1])} {
        set worst [list $port_name $off]
      }
      if {abs($off) > $port_skew_limit} {
        incr over
      }
    }
    puts [format "Clock balance %s, %s: %d port registers, %d more than %.0f ps from the mean, worst %s at %+.1f ps" \
      $label $name [llength $ports] $over $port_skew_limit {*}$worst]
    foreach slice [lsort -index 0 $slices] {
      lassign $slice slice_name arrival
      puts [format "Clock balance %s, %s: %s clock pin at %.1f ps, its registers at %.1f ps" \
        $label $name $slice_name $arrival [expr {$arrival + [lindex $slice_latency $corner]}]]
    }
  }
}

# Find the tree's buffers that lead back to the root net without passing a clock gate
proc top_buffer_is_free {inst root_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return 0
    }
    if {$input_net eq $root_net} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Hang a macro's clock pin on the tree through a chain of the tree's buffers
# The chain starts at the driver of a free tree net that is early enough for the macro and ends
# beside the macro's clock pin, with a buffer every 60 um, so that the pin has a strong driver a
# few microns away. Hung on the nearest such net by its wire alone, the slices' clock pins had 44
# to 163 ps of slew at FF (R20). Nets are tried from the nearest out, and the first is kept whose
# chain clocks the pin no later than wanted and keeps every pin of the net and the chain within
# the clock-path slew limit. Its own sinks then need at most a short delay chain, which the
# balance below adds in front of the chain. Where no net is early enough, the chain that clocks
# the pin earliest is kept, and the caller moves the target later to match it.
proc top_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [top_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Build a chain from a net to the pin, and return the pin's arrival, the worst slew on the net
# and the chain, and the chain's buffers
proc top_feed_macro {name master net start end clock_pin} {
  set chain [clock_feed $name $master $start $end 60.0]
  [[lindex $chain 0] findITerm A] connect $net
  set output_net [odb::dbNet_create [ord::get_db_block] ${name}_net_out]
  $output_net setSigType CLOCK
  [[lindex $chain end] findITerm Y] connect $output_net
  $clock_pin connect $output_net
  estimate_parasitics -placement
  set slew [top_net_slew $net]
  foreach buffer $chain {
    set slew [expr {max($slew, [top_net_slew [[$buffer findITerm Y] getNet]])}]
  }
  return [list [get_property [top_sta_pin $clock_pin] arrival_max_rise] $slew $chain]
}

proc top_unfeed_macro {chain clock_pin} {
  set output_net [$clock_pin getNet]
  $clock_pin disconnect
  odb::dbNet_destroy $output_net
  clock_feed_remove $chain
}

proc top_hang_macro {inst wanted candidates master slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # End the chain a buffer's width outside the macro's edge nearest the pin
  set box [$inst getBBox]
  set gap [expr {[$master getWidth] + $dbu}]
  set edges [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
  set end [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
  lassign $end end_x end_y

  # Try the nets from the nearest out, skipping those that the chain would make too late. Each
  # buffer of the chain is taken at 20 ps until a trial measures more.
  set near {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    lappend near [list $distance [expr {int(ceil($distance / (60.0 * $dbu))) + 1}] $candidate]
  }
  set name clkfeed_[$inst getName]
  set step 20.0
  set tries 0
  set chosen ""
  set earliest ""
  foreach entry [lsort -integer -index 0 $near] {
    lassign $entry distance buffers candidate
    lassign $candidate net arrival x y
    if {$arrival + $step * $buffers > $wanted || $tries >= 16} {
      continue
    }
    incr tries
    lassign [top_feed_macro $name $master $net [list $x $y] $end $clock_pin] pin_arrival slew chain
    if {$pin_arrival <= $wanted && $slew <= $slew_limit} {
      set chosen [list $net $distance $pin_arrival $slew [llength $chain]]
      break
    }
    puts [format "Macro %s: %s gives %.1f ps and %.1f ps of slew, passed over" [$inst getName] [$net getName] \
      $pin_arrival $slew]
    set step [expr {max($step, ($pin_arrival - $arrival) / [llength $chain])}]
    top_unfeed_macro $chain $clock_pin
  }

  # Failing that, try the nets that promise the earliest pin arrival, and keep the earliest
  if {$chosen eq ""} {
    set promised [lsort -real -index 0 [lmap entry $near {
      list [expr {[lindex $entry 2 1] + $step * [lindex $entry 1]}] {*}$entry
    }]]
    foreach entry [lrange $promised 0 5] {
      lassign $entry promise distance buffers candidate
      lassign $candidate net arrival x y
      lassign [top_feed_macro $name $master $net [list $x $y] $end $clock_pin] pin_arrival slew chain
      top_unfeed_macro $chain $clock_pin
      if {$slew <= $slew_limit && ($earliest eq "" || $pin_arrival < [lindex $earliest 2])} {
        set earliest [list $net $distance $pin_arrival $slew $x $y]
      }
    }
    if {$earliest eq ""} {
      utl::error FLW 833 "No tree net clocks [$inst getName] within the clock slew limit."
    }
    lassign $earliest net distance pin_arrival slew x y
    lassign [top_feed_macro $name $master $net [list $x $y] $end $clock_pin] pin_arrival slew chain
    set chosen [list $net $distance $pin_arrival $slew [llength $chain]]
  }
  lassign $chosen net distance pin_arrival slew count
  puts [format "Macro %s: clock from %s through %d buffers over %.1f um, at %.1f ps, wanted by %.1f ps, worst slew %.1f ps" \
    [$inst getName] [$net getName] $count [expr {$distance / double($dbu)}] $pin_arrival $wanted $slew]
  return $pin_arrival
}

# Set the target at each corner
# The slow target is the registers' 98th percentile, or later where a port register is later
# still, since no delay can bring that one back. The fast target is the arrival that a delay
# chain bringing each register to the slow target would give it at the fast corner, taken at
# its median, so that one count of delay buffers suits both corners.
proc top_targets {root_net} {
  global port_registers delay_step
  set slow {}
  set port_latest 0.0
  foreach sink [top_sinks_below $root_net] {
    lassign $sink iterm arrivals offsets
    set inst [$iterm getInst]
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
      lappend slow [lindex $arrivals 0]
      if {[dict exists $port_registers [$inst getName]]} {
        set port_latest [expr {max($port_latest, [lindex $arrivals 0])}]
      }
    }
  }
  set slow [lsort -real $slow]
  set slow_target [expr {max([lindex $slow [expr {int(0.98 * [llength $slow])}]], $port_latest - 30.0)}]
  set ratio [expr {[lindex $delay_step 1] / [lindex $delay_step 0]}]
  set fast {}
  foreach sink [top_sinks_below $root_net] {
    lassign $sink iterm arrivals offsets
    if {[string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
      lappend fast [expr {[lindex $arrivals 1] + $ratio * ($slow_target - [lindex $arrivals 0])}]
    }
  }
  set fast [lsort -real $fast]
  set fast_target [lindex $fast [expr {[llength $fast] / 2}]]
  puts [format "Clock balance target: %.1f ps slow, %.1f ps fast" $slow_target $fast_target]
  return [list $slow_target $fast_target]
}

set ::root_net [[ord::get_db_block] findNet [lindex $::top_macro_clocks 0 1]]
estimate_parasitics -placement
set ::top_arrivals [dict create]
top_report_balance $::root_net "after the tree"
set ::target [top_targets $::root_net]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {BUF*} [[$inst getMaster] getName]] || ![top_buffer_is_free $inst $::root_net]} {
    continue
  }
  set output_net [top_output_net $inst]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $output_net [lindex [top_arrival $iterm] 0] $x $y]
    }
  }
}
puts "Clock tree: [llength $candidates] free buffer nets to hang the macros on"
source [file join [file dirname [file normalize [info script]]] .. scripts clock_feed.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts clock_slew_limit.tcl]
set ::clock_slew_limit [clock_slew_limit [get_full_name [all_clocks]] $::env(OBJECTS_DIR)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::feed_master [$inst getMaster]
    break
  }
}
foreach macro_clock $::top_macro_clocks {
  set inst [[ord::get_db_block] findInst [lindex $macro_clock 0]]
  set offset [expr {[[$inst getMaster] getName] eq "oce_slice" ? [lindex $::slice_latency 0] : 0.0}]
  set wanted [expr {[lindex $::target 0] - $offset}]
  set arrival [top_hang_macro $inst $wanted $candidates $::feed_master $::clock_slew_limit]

  # Move the target later where the macro cannot be clocked early enough, so that the balance
  # keeps it in step with the registers. The fast target moves by the delay buffers' ratio.
  if {$arrival > $wanted} {
    set later [expr {$arrival - $wanted}]
    set ::target [list [expr {[lindex $::target 0] + $later}] \
      [expr {[lindex $::target 1] + $later * [lindex $::delay_step 1] / [lindex $::delay_step 0]}]]
    puts [format "Clock balance target moved %.1f ps later for %s: %.1f ps slow, %.1f ps fast" $later \
      [$inst getName] {*}$::target]
  }
}

# Balance in three passes on fresh arrivals
estimate_parasitics -placement
set ::top_arrivals [dict create]
top_report_balance $::root_net "with the macros hung"
foreach pass {1 2 3} {
  set ::added [top_balance_net $::root_net $::target {0.0 0.0}]
  estimate_parasitics -placement
  set ::top_arrivals [dict create]
  top_report_balance $::root_net "after pass $pass ($::added delay buffers)"
}
