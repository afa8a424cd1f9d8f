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

# A balance delay buffer: the balance names them clkdelay_N, and a buffer put in front of a pin
# inside a module takes the module's name in front (req_skid/clkdelay_112527049)
proc top_trim_is_delay {inst} {
  return [string match {clkdelay_*} [lindex [split [$inst getName] /] end]]
}

proc top_trim_clock_pin {inst} {
  return [$inst findITerm CLK]
}

# Mean clock arrival of every register at each corner, and each register's own
proc top_trim_registers {} {
  set block [ord::get_db_block]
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
  return [list $registers $means]
}

proc top_clock_trim {} {
  global top_trim_late top_trim_early
  set block [ord::get_db_block]
  set port_registers [top_port_registers]

  lassign [top_trim_registers] registers means

  # Find the delay buffers that drive one branch alone
  set trimmed {}
  set nets {}
  foreach buffer [$block getInsts] {
    if {![top_trim_is_delay $buffer]} {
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

# Take delay back from registers that launch setup misses

# The balance after the tree brings every register to one mean arrival, so a branch whose leaf
# comes early gets a chain of delay buffers of its own. Where a register of such a branch launches
# a path into a local clock gate's enable, the gate is clocked ahead of the registers that it
# gates, and the chain's delay adds to that. On the release build's first routed round, 52 of the
# 60 endpoints that missed setup at SS came from llr_skid/read_pointer, behind three delay buffers
# of its own (83 ps at SS), into the enables of the bands' LLR data gates (-86.7 ps), and the
# next launch into the same enables was llr_skid/second_data[128], behind a local gate and one
# delay buffer. Sizing alone could not mend them (R23).
#
# This takes delay buffers out of the chain that clocks such a branch alone (the register, or
# the local gate that clocks it), from the branch back, as many as the worst miss that the
# branch's registers launch needs plus top_launch_trim_target and no more than every check allows:
# hold from each of its registers at FF, setup into each of them and into the gate's enable at
# SS keep top_launch_trim_margin, and a port register stays no more than top_trim_early before
# the mean at both corners. Hold may fall short of the margin where the hold repair that follows
# can put the delay back at each short check's endpoint with setup to spare
# (top_trim_hold_mendable). The checks are judged on the arrivals before the change, one branch
# at a time, and the misses are found again after each pass that took a buffer out, so that the
# next launch into the same endpoint is seen. Where setup into a branch holds it back, the register
# that launches that path is trimmed in the next pass as if it missed by what the branch's first
# buffer needs: on the second round, req_skid/read_pointer kept both of its buffers for setup
# from req_skid/second_data[0] (26.2 ps), and req_skid/in_ready missed by 33.2 ps from it. The input nets that the branches join are
# returned, so that they are routed again.

set top_launch_trim_margin 5.0
set top_launch_trim_target 5.0
set top_launch_trim_passes 6

# Worst slack of the named pins of the cells, or "" where no pin is timed
proc top_trim_slack {cells pins check} {
  set worst ""
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] ni $pins} {
      continue
    }
    set slack [get_property $pin slack_$check]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The timer's cell of a database instance, whose name the pattern matches as it is (escaped brackets)
proc top_trim_cell {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} {
    error "Launch trim: no single timed cell for [$inst getName]"
  }
  return $cell
}

proc top_trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Whether the hold repair that follows can mend every hold check from the cells that the trim
# leaves short: the check's endpoint must keep setup for the delay that it will get, counted
# twice, since a hold buffer's delay at SS is about twice its delay at FF, plus the hold repair's
# own setup margin.
# The paths are read before any setup slack is asked for, since a setup search frees them.
proc top_trim_hold_mendable {cells loss} {
  set checks {}
  foreach path [find_timing_paths -path_delay min -from $cells -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $loss] {
    lappend checks [get_property $path endpoint] [expr {$loss - [get_property $path slack]}]
  }
  foreach {endpoint deficit} $checks {
    set setup [get_property $endpoint slack_max]
    if {$setup eq "" || $setup < 2.0 * $deficit + 10.0} {
      return 0
    }
  }
  return 1
}

proc top_launch_trim {} {
  global top_launch_trim_passes top_launch_trim_feeders
  set port_registers [top_port_registers]
  set trimmed 0
  set nets [dict create]
  set top_launch_trim_feeders [dict create]
  for {set pass 1} {$pass <= $top_launch_trim_passes} {incr pass} {
    lassign [top_trim_registers] registers means
    lassign [top_launch_trim_pass $port_registers $registers $means] count pass_nets
    incr trimmed $count
    set nets [dict merge $nets $pass_nets]
    if {$count == 0 && [dict size $top_launch_trim_feeders] == 0} {
      break
    }
  }
  puts "Launch trim: $trimmed delay buffers taken out"
  return [list $trimmed $nets]
}

proc top_launch_trim_pass {port_registers registers means} {
  global top_trim_early top_launch_trim_margin top_launch_trim_target top_launch_trim_feeders
  set block [ord::get_db_block]

  # The registers that launch setup misses, with the worst miss of each
  set launches [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell eq ""} {
      continue
    }
    # The database's names escape the brackets that the timer's leave bare
    set name [[sta::sta_to_db_inst $cell] getName]
    set slack [get_property $path slack]
    if {[dict exists $registers $name] && (![dict exists $launches $name] || $slack < [dict get $launches $name])} {
      dict set launches $name $slack
    }
  }
  puts "Launch trim: [dict size $launches] registers launch setup misses at SS"

  # A register whose launch into a branch held that branch back counts as a launch of its own
  dict for {name slack} $top_launch_trim_feeders {
    if {![dict exists $launches $name] || $slack < [dict get $launches $name]} {
      dict set launches $name $slack
    }
  }
  set top_launch_trim_feeders [dict create]

  # The branch of each: the register, or the local gate that clocks it, with the worst miss
  set branches [dict create]
  foreach name [dict keys $launches] {
    set clock_pin [top_trim_clock_pin [$block findInst $name]]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
      set branch [$driver getInst]
    } else {
      set branch [$block findInst $name]
    }
    set key [$branch getName]
    if {![dict exists $branches $key] || [dict get $launches $name] < [dict get $branches $key]} {
      dict set branches $key [dict get $launches $name]
    }
  }

  set trimmed 0
  set nets [dict create]
  foreach key [lsort -command [list apply {{branches a b} {
      expr {[dict get $branches $a] < [dict get $branches $b] ? -1 : 1}}} $branches] [dict keys $branches]] {
    set branch [$block findInst $key]
    set clock_pin [top_trim_clock_pin $branch]

    # The chain of delay buffers that clocks this branch alone, nearest first
    set chain {}
    set load $clock_pin
    while {1} {
      set driver [[$load getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![top_trim_is_delay $buffer] || [llength [top_trim_loads [$load getNet]]] != 1} {
        break
      }
      lappend chain $buffer
      set load [$buffer findITerm A]
    }
    if {[llength $chain] == 0} {
      continue
    }

    # The branch's registers, and the checks that the change moves
    if {[string match {ICG*} [[$branch getMaster] getName]]} {
      set sinks {}
      foreach iterm [top_trim_loads [[$branch findITerm GCLK] getNet]] {
        lappend sinks [$iterm getInst]
      }
      set gate [top_trim_cell $branch]
    } else {
      set sinks [list $branch]
      set gate ""
    }
    set cells {}
    set early {1e9 1e9}
    foreach inst $sinks {
      lappend cells [top_trim_cell $inst]
      if {[dict exists $port_registers [$inst getName]]} {
        set offset [lmap value [dict get $registers [$inst getName]] mean $means {expr {$value - $mean}}]
        set early [lmap low $early value $offset {expr {min($low, $value)}}]
      }
    }
    set hold [top_trim_slack $cells {Q QN} min]
    set setup [top_trim_slack $cells {D SI SE} max]
    if {$gate ne ""} {
      set gate_setup [top_trim_slack $gate {ENA SE} max]
      if {$gate_setup ne "" && ($setup eq "" || $gate_setup < $setup)} {
        set setup $gate_setup
      }
    }
    set need [expr {$top_launch_trim_target - [dict get $branches $key]}]
    set arrival [top_trim_arrival $clock_pin]

    # Take out the fewest buffers that meet the need, or as many as the checks allow
    set count 0
    set gain {0.0 0.0}
    set reason ""
    for {set length 1} {$length <= [llength $chain]} {incr length} {
      set step [lmap after $arrival before [top_trim_arrival [[lindex $chain [expr {$length - 1}]] findITerm A]] {
        expr {$after - $before}}]
      if {$hold ne "" && $hold - [lindex $step 1] < $top_launch_trim_margin &&
          ![top_trim_hold_mendable $cells [expr {[lindex $step 1] + $top_launch_trim_margin}]]} {
        set reason "hold from them"
        break
      }
      if {$setup ne "" && $setup - [lindex $step 0] < $top_launch_trim_margin} {
        set reason "setup into them"
        break
      }
      if {[lindex $early 0] - [lindex $step 0] < -$top_trim_early || [lindex $early 1] - [lindex $step 1] < -$top_trim_early} {
        set reason "a port register's offset from the mean"
        break
      }
      set count $length
      set gain $step
      if {[lindex $step 0] >= $need} {
        break
      }
    }
    if {$count == 0} {
      puts [format "Launch trim: %s kept for %s, %d delay buffers of its own, %d registers, hold %s ps from them, setup %s ps into them" \
        $key $reason [llength $chain] [llength $sinks] $hold $setup]

      # Where setup into the branch held it back, the register that launches that path is asked
      # to come earlier by as much as the branch's first buffer needs
      set first [lmap after $arrival before [top_trim_arrival [[lindex $chain 0] findITerm A]] {expr {$after - $before}}]
      if {$setup ne "" && $setup - [lindex $first 0] < $top_launch_trim_margin} {
        set pins {}
        foreach pin [get_pins -of_objects $cells] {
          if {[get_property $pin lib_pin_name] in {D SI SE}} {
            lappend pins $pin
          }
        }
        set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
        set start [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$start ne ""} {
          set feeder [[sta::sta_to_db_inst $start] getName]
          set wanted [expr {$setup - [lindex $first 0] - $top_launch_trim_margin}]
          if {[dict exists $registers $feeder] && [lsearch -exact [lmap inst $sinks {$inst getName}] $feeder] < 0 &&
              (![dict exists $top_launch_trim_feeders $feeder] || $wanted < [dict get $top_launch_trim_feeders $feeder])} {
            dict set top_launch_trim_feeders $feeder $wanted
            puts [format "Launch trim: %s asked to launch %.1f ps earlier for %s" $feeder [expr {-$wanted}] $key]
          }
        }
      }
      continue
    }

    # Join the branch to the input net of the last buffer taken out
    set input_net [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    $clock_pin disconnect
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
      set output_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
    }
    $clock_pin connect $input_net
    dict set nets [$input_net getName] $input_net
    incr trimmed $count
    puts [format "Launch trim: %d of %d delay buffers taken out before %s (%d registers), whose worst launch missed by %.1f ps (%.1f ps SS, %.1f ps FF; hold from them was %s ps, setup into them %s ps)" \
      $count [llength $chain] $key [llength $sinks] [expr {-[dict get $branches $key]}] {*}$gain $hold $setup]
  }
  return [list $trimmed $nets]
}
