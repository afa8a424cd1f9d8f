# Vt swaps for the top's last setup and hold misses in func, on the last round's extraction
#
# Each routed repair round ends with a whole route, which moves every slack a little: the release
# build's second placement's first round repaired setup to +5.2 ps on its estimate, and its
# route's extraction read -6.5 ps (R24). Nothing mends what the last round's route leaves, and a
# new round would route again. A cell and its twin of another Vt have the same outline and pin
# shapes, which this step checks, so a swap keeps every wire and the extraction stays exact.
#
# Loaded: both corners, func with the tree built, the last round's extraction. For each endpoint
# short of setup by TOP_SWAP_SETUP_MARGIN at SS, the cells of its worst path are swapped one at a
# time to the next faster Vt (RVT, then LVT, then SLVT), and a swap is kept where the endpoint gains
# and hold through the cell keeps TOP_SWAP_HOLD_MARGIN. For each endpoint short of hold, the cells
# of its worst hold path are swapped to the next slower Vt where the endpoint gains and setup
# through the cell keeps the setup margin. Clock network cells (clock gates, and cells that drive a
# clock net) are left alone, and so is anything that would take the SLVT share over 27% of the
# cells (the specification allows 28%). shift is not timed here: the swaps are listed for
# top_vt_shift.tcl, which times shift hold at FF after them.

source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_SWAP_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set setup_margin [expr {[info exists ::env(TOP_SWAP_SETUP_MARGIN)] ? $::env(TOP_SWAP_SETUP_MARGIN) : 5.0}]
set hold_margin [expr {[info exists ::env(TOP_SWAP_HOLD_MARGIN)] ? $::env(TOP_SWAP_HOLD_MARGIN) : 5.0}]
set slvt_limit 0.27
set db [ord::get_db]
set block [ord::get_db_block]

# The twin of a master at another Vt, with the outline and pin shapes checked, or NULL
source [file join [file dirname [file normalize [info script]]] vt_twin.tcl]

proc vt_of {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
  return $vt
}

# A cell that may be swapped: a standard cell that is no clock gate and drives no clock net
proc vt_swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [string match ICG* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst slack of a check through a cell's outputs
proc vt_cell_slack {inst check} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_$check]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The endpoints within a margin of a check, each with the cells of its worst path, read before
# any swap (a path end is not asked for anything after the netlist changes)
proc vt_endpoints {check margin} {
  set paths [find_timing_paths -path_delay [expr {$check eq "max" ? "max" : "min"}] \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  set result {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend cells [[$iterm getInst] getName]
      }
    }
    lappend result [list $endpoint [get_full_name $endpoint] $cells]
  }
  return $result
}

# The share counts cells as the layout figures do: without the blocks, taps, fill and decap
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Vt swap: SLVT %d of %d logic cells (%.2f%%) before the swaps" $slvt $total [expr {100.0 * $slvt / $total}]]

set faster {R L L SL}
set slower {SL L L R}
set swaps 0
set swap_list {}

# Port registers that the last route clocks late
# The rounds take balance delay out of late port branches (clock_trim.tcl), but each round's
# route moves the arrivals again: the release build's third round left 20 receive registers of
# llr_share[1].skid 50 to 51 ps after the port registers' mean at SS, behind their skid's two
# local gates, against sign-off's port skew limit of 50 ps (R25). The gate or buffer that clocks
# such registers is swapped to the next faster Vt, and kept where the late registers gain, none of
# its registers comes TOP_SWAP_SKEW_EARLY before the mean, and setup into them and hold from them
# keep the margins. The arrivals are the latest at SS with both corners loaded, which sign-off's
# port skew (one corner a run) reads within about a picosecond.
source [file join [file dirname [file normalize [info script]]] port_registers.tcl]
set skew_late [expr {[info exists ::env(TOP_SWAP_SKEW_LATE)] ? $::env(TOP_SWAP_SKEW_LATE) : 46.0}]
set skew_early [expr {[info exists ::env(TOP_SWAP_SKEW_EARLY)] ? $::env(TOP_SWAP_SKEW_EARLY) : 40.0}]

proc skew_arrival {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc skew_mean {registers} {
  set sum 0.0
  set count 0
  foreach name $registers {
    set arrival [skew_arrival [[ord::get_db_block] findInst $name]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 952 "Vt swap: no port register has a clock arrival."
  }
  return [expr {$sum / $count}]
}

# The registers that a clock cell drives, and their worst setup in and hold out
proc skew_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
        lappend sinks [$load getInst]
      }
    }
  }
  return $sinks
}

proc skew_sink_slacks {sinks} {
  set setup ""
  set hold ""
  foreach sink $sinks {
    foreach iterm [$sink getITerms] {
      set pin [get_pins -quiet "[$sink getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
          set setup $slack
        }
      } elseif {[$iterm isOutputSignal]} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
          set hold $slack
        }
      }
    }
  }
  return [list $setup $hold]
}

set port_names [dict keys [top_port_registers]]
set mean [skew_mean $port_names]
set late_drivers [dict create]
set late_count 0
set worst_late 0.0
foreach name $port_names {
  set inst [$block findInst $name]
  set arrival [skew_arrival $inst]
  if {$arrival eq ""} {
    continue
  }
  set late [expr {$arrival - $mean}]
  set worst_late [expr {max($worst_late, $late)}]
  if {$late <= $skew_late} {
    continue
  }
  incr late_count
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend late_drivers [[$driver getInst] getName] $name
  }
}
puts [format "Vt swap: %d port registers, mean clock arrival %.1f ps at SS, latest %.1f ps after it, %d more than %.1f ps after" \
  [llength $port_names] $mean $worst_late $late_count $skew_late]
dict for {driver_name late_names} $late_drivers {
  set inst [$block findInst $driver_name]
  set master [$inst getMaster]
  set vt [vt_of [$master getName]]
  if {![regexp {^(ICG|BUF)} [$master getName]] || ![dict exists $faster $vt]} {
    puts "Vt swap: clock cell $driver_name ([$master getName]) of [llength $late_names] late port registers not swapped"
    continue
  }
  set to [dict get $faster $vt]
  set twin [vt_twin $master $to]
  if {$twin eq "NULL" || ($to eq "SL" && ($slvt + 1) > $slvt_limit * $total)} {
    puts "Vt swap: clock cell $driver_name ([$master getName]) of [llength $late_names] late port registers not swapped"
    continue
  }
  set sinks [skew_sinks $inst]
  set before [lmap name $late_names {skew_arrival [$block findInst $name]}]
  replace_cell [get_cells $driver_name] [lindex [get_lib_cells [$twin getName]] 0]
  set after [lmap name $late_names {skew_arrival [$block findInst $name]}]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {skew_arrival $sink}]]
  lassign [skew_sink_slacks $sinks] setup hold
  set gain [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::max {*}$after]}]
  if {$gain <= 0 || $mean - $earliest > $skew_early || ($setup ne "" && $setup < $setup_margin)
      || ($hold ne "" && $hold < $hold_margin)} {
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells [$master getName]] 0]
    puts [format "Vt swap: clock cell %s not swapped, gain %.1f ps, earliest register %.1f ps before the mean, setup %s, hold %s" \
      $driver_name $gain [expr {$mean - $earliest}] $setup $hold]
    continue
  }
  if {$to eq "SL"} {
    incr slvt
  } elseif {$vt eq "SL"} {
    incr slvt -1
  }
  puts [format "Vt swap: clock cell %s from %s to %s, its %d late port registers %.1f ps earlier (latest %.1f ps after the mean), setup into its registers %.1f ps, hold from them %.1f ps" \
    $driver_name [$master getName] [$twin getName] [llength $late_names] $gain \
    [expr {[tcl::mathfunc::max {*}$after] - $mean}] $setup $hold]
  lappend swap_list [list $driver_name [$master getName] [$twin getName] clock [lindex $late_names 0]]
  incr swaps
}
set mean [skew_mean $port_names]
set worst_late 0.0
foreach name $port_names {
  set arrival [skew_arrival [$block findInst $name]]
  if {$arrival ne ""} {
    set worst_late [expr {max($worst_late, $arrival - $mean)}]
  }
}
puts [format "Vt swap: port registers' latest clock arrival %.1f ps after their mean at SS after the clock swaps" $worst_late]
foreach {check margin other other_margin steps label} [list max $setup_margin min $hold_margin $faster setup \
                                                         min $hold_margin max $setup_margin $slower hold] {
  set endpoints [vt_endpoints $check $margin]
  set mended 0
  set short {}
  foreach entry $endpoints {
    lassign $entry pin name cells
    set slack [get_property $pin slack_$check]
    set start $slack
    foreach cell_name $cells {
      if {$slack >= $margin} {
        break
      }
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || ![vt_swappable $inst]} {
        continue
      }
      set master [$inst getMaster]
      set vt [vt_of [$master getName]]
      if {![dict exists $steps $vt]} {
        continue
      }
      set to [dict get $steps $vt]
      if {$to eq "SL" && ($slvt + 1) > $slvt_limit * $total} {
        continue
      }
      set twin [vt_twin $master $to]
      if {$twin eq "NULL"} {
        continue
      }
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells [$twin getName]] 0]
      set new_slack [get_property $pin slack_$check]
      set through [vt_cell_slack $inst $other]
      if {$new_slack eq "" || $new_slack <= $slack || ($through ne "" && $through < $other_margin)} {
        replace_cell [get_cells $cell_name] [lindex [get_lib_cells [$master getName]] 0]
        continue
      }
      if {$to eq "SL"} {
        incr slvt
      } elseif {$vt eq "SL"} {
        incr slvt -1
      }
      puts [format "Vt swap: %s %s %.1f -> %.1f ps, %s from %s to %s" $name $label $slack $new_slack $cell_name \
        [$master getName] [$twin getName]]
      lappend swap_list [list $cell_name [$master getName] [$twin getName] $label $name]
      set slack $new_slack
      incr swaps
    }
    if {$slack >= $margin} {
      incr mended
    } else {
      lappend short [format "%s %s %.1f ps (%.1f ps before)" $name $label $slack $start]
    }
  }
  foreach line $short {
    puts "Vt swap: still short, $line"
  }
  puts "Vt swap: [llength $endpoints] endpoints within $margin ps of $label, $mended mended, [llength $short] still short"
}
puts "Vt swap: worst func slack after the swaps, setup and hold:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "Vt swap: %d cells swapped, SLVT %d of %d logic cells (%.2f%%)" $swaps $slvt $total [expr {100.0 * $slvt / $total}]]
write_db $::env(TOP_SWAP_ODB)

# List the swaps for the shift check, one Tcl list a line: cell, master before and after, check, endpoint
set stream [open [file rootname $::env(TOP_SWAP_ODB)]_vt_swaps.txt w]
foreach entry $swap_list {
  puts $stream $entry
}
close $stream
