# Take delay back from port registers that the routed tree clocks late

# The balance after the tree adds delay buffers in front of early branches, judged on estimated
# wires. On build t's extracted wires the tree's mean arrival came out about 78 ps earlier than
# on the global route's estimate, but the branches whose lateness is mostly delay buffers, whose
# cell delay the wires do not change, came out only about 47 ps earlier. Four local gates of the
# parity port, each behind one or two delay buffers, then clocked their registers 48 to 57 ps
# after the mean, against the port skew limit of 50 ps (R18).
#
# This takes out the delay buffer that drives such a branch alone, where the branch has a port
# register more than top_trim_late after the mean at SS, and where every register of the branch
# stays no more than top_trim_early before the mean at both corners without it. A branch is a
# local clock gate or a register. One buffer a branch is taken out in a round. The input net of
# each buffer taken out is returned in top_trim_nets, so that it is routed again.
#
# Taking a buffer out clocks the branch earlier. Setup into its registers and its gate's enable
# lose that time and hold into them gains it, so the setup and hold repair that follow in this
# stage see the new arrivals. The gate's enable is shared with the gate's other copies, so that a
# gate copy that stays later than them does not make its enable path the worst.

source [file join [file dirname [file normalize [info script]]] port_registers.tcl]

set top_trim_late 35.0
set top_trim_early 30.0

proc top_trim_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock arrival of a pin: the latest at SS and the earliest at FF, in ps
proc top_trim_arrival {iterm} {
  set pin [top_trim_pin $iterm]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc top_trim_clock_pin {inst} {
  return [$inst findITerm CLK]
}

proc top_clock_trim {} {
  global top_trim_late top_trim_early
  set block [ord::get_db_block]
  set port_registers [top_port_registers]

  # Mean arrival of every register at each corner
  set registers {}
  set sums {0.0 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]} {
      continue
    }
    set clock_pin [top_trim_clock_pin $inst]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set arrival [top_trim_arrival $clock_pin]
    dict set registers [$inst getName] $arrival
    set sums [lmap sum $sums value $arrival {expr {$sum + $value}}]
  }
  set count [dict size $registers]
  if {$count == 0} {
    error "Clock trim: no registers found"
  }
  set means [lmap sum $sums {expr {$sum / $count}}]
  puts [format "Clock trim: %d registers, mean arrival %.1f ps at SS and %.1f ps at FF" $count {*}$means]

  # Find the delay buffers that drive one branch alone
  set trimmed {}
  set nets {}
  foreach buffer [$block getInsts] {
    if {![string match {clkdelay_*} [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set output [$buffer findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set branch_inst [$load getInst]
    set branch_master [[$branch_inst getMaster] getName]
    if {[string match {ICG*} $branch_master]} {
      set sinks {}
      foreach iterm [[[$branch_inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [[$iterm getInst] getName]
        }
      }
    } elseif {[dict exists $registers [$branch_inst getName]]} {
      set sinks [list [$branch_inst getName]]
    } else {
      continue
    }

    # The buffer's share of the branch's arrival, from its input to the branch's clock pin
    set step [lmap after [top_trim_arrival $load] before [top_trim_arrival $input] {expr {$after - $before}}]
    set latest_port -1e9
    set earliest {1e9 1e9}
    foreach sink $sinks {
      if {![dict exists $registers $sink]} {
        continue
      }
      set offset [lmap value [dict get $registers $sink] mean $means {expr {$value - $mean}}]
      if {[dict exists $port_registers $sink]} {
        set latest_port [expr {max($latest_port, [lindex $offset 0])}]
      }
      set earliest [lmap low $earliest value $offset {expr {min($low, $value)}}]
    }
    if {$latest_port <= $top_trim_late} {
      continue
    }
    set keeps 1
    foreach low $earliest delay $step {
      if {$low - $delay < -$top_trim_early} {
        set keeps 0
      }
    }
    if {!$keeps} {
      puts [format "Clock trim: %s kept, its branch %s would come %.1f ps early" [$buffer getName] \
        [$branch_inst getName] [expr {[lindex $earliest 0] - [lindex $step 0]}]]
      continue
    }
    lappend trimmed [list $buffer $input $load $latest_port $step [$branch_inst getName]]
  }

  # Take each one out, joining its load to its input net
  foreach entry $trimmed {
    lassign $entry buffer input load latest step branch
    set input_net [$input getNet]
    set output_net [$load getNet]
    set name [$buffer getName]
    $load disconnect
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $load connect $input_net
    dict set nets [$input_net getName] $input_net
    puts [format "Clock trim: %s taken out before %s, whose latest port register was %.1f ps after the mean at SS (%.1f ps SS, %.1f ps FF)" \
      $name $branch $latest {*}$step]
  }
  puts "Clock trim: [llength $trimmed] delay buffers taken out"
  return [list [llength $trimmed] $nets]
}
