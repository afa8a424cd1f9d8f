# Timing repair on the routed top

# Load the routed and filled top with both corners' libraries
source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
set mode [expr {[info exists ::env(TOP_REPAIR_MODE)] ? $::env(TOP_REPAIR_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "Route repair: unknown mode $mode"
}
# The shift session mends hold alone, so it loads the fast corner alone, as sign-off times shift
# hold: with both corners loaded the port budgets count from the register nearest the mean
# arrival at SS, whose FF arrival differs from the FF reference's. It also reads the sequential
# libraries without the clock gates' condition, as sign-off does: with scan_en held high the
# condition is decided, OpenSTA passes no clock through the gate, and the registers behind it go
# untimed. Build u's fifth round's shift session saw 3.6 ps at worst, and missed
# fmt_skid/second_data[114] (behind a local gate) that final timing put at +0.1 ps (R19).
# TOP_REPAIR_HOLD_ONLY keeps the func session to its guard list, with no repair of its own, so that
# a round mends only shift's hold: for an ECO on a frozen top, where the func session's trims,
# resizing and buffers would rework cells that the ECO keeps (B0 on build u, R19).
set func_repair [expr {$mode eq "func" && !([info exists ::env(TOP_REPAIR_HOLD_ONLY)] && $::env(TOP_REPAIR_HOLD_ONLY))}]
if {$mode eq "shift"} {
  set ::env(CORNERS) fast
  source [file join [file dirname [file normalize [info script]]] .. scripts gate_condition.tcl]
  drop_gate_condition FAST_LIB_FILES $::env(OBJECTS_DIR)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ODB)

# Annotate each corner with the routed wires' extraction
# The constraints measure the registers' mean clock arrival as they are read, so the parasitics
# come first, as in sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_SPEF)
}

# Read one mode's constraints
# func is read as the tree's repair read it, with the scan enable free, so that the scan inputs'
# paths are repaired as well. That times them on clk, though. In shift the clock reaches the
# root through the scan clock's branch, about 110 ps at FF, and the derates' spread on that
# common part costs the input registers about 4 ps of hold more than in func: shift missed hold
# by 2.3 ps at FF on 89 of them in build t, where func held +1.8 ps (R18). A second session in
# shift, as sign-off reads it, mends hold there alone.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::flow_scan_enable_free 1
  read_sdc $::env(TOP_SDC)
} else {
  read_sdc [file join [file dirname $::env(TOP_SDC)] oce_top_shift.sdc]
}
set_propagated_clock [all_clocks]
puts "Route repair: mode $mode"
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [file normalize [info script]]] route_reserve.tcl]

# The guard list of func's setup-critical nets, written by the func session for the shift session
set guard_file $::env(RESULTS_DIR)/5_4_func_setup_guard.txt
if {$mode eq "func" && [file exists $guard_file]} {
  # The flag is kept in the database. The shift session now clears it before writing, but build
  # u's fourth round left it on its 2,702 nets, and the hold trim could not swap a cell on one
  # of them (ODB-0372, R19): the last round's list is cleared here as well
  set stream [open $guard_file]
  set cleared 0
  foreach name [split [string trim [read $stream]] \n] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      unset_dont_touch $net
      incr cleared
    }
  }
  close $stream
  puts "Route repair: $cleared nets of the last round's guard list made free again"
}

# Record every cell's master and place
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
# Changed nets are estimated from their incremental global route until they are extracted again.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Buffer a long net to one load, a buffer every 60 um on the line from its driver to the load
proc top_buffer_to_load {driver_inst load_iterm name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver_inst getLocation] start_x start_y
  lassign [[$load_iterm getInst] getLocation] end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set stages [expr {int($length / 60.0)}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set x [expr {($start_x + ($end_x - $start_x) * $stage / ($stages + 1.0)) / $dbu}]
    set y [expr {($start_y + ($end_y - $start_y) * $stage / ($stages + 1.0)) / $dbu}]
    set load_pin "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $load_pin] -location [list $x $y] \
      -buffer_name $name
    foreach iterm [[$load_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set load_iterm [[$iterm getInst] findITerm A]
      }
    }
  }
  return [list $length $stages]
}

# Buffer the scan clock's way to the root multiplexer
# In func, test_mode holds the multiplexer's scan input at 0, so no repair sees that net, and it
# ran unbuffered for about 195 um from the north pins to the root: 185 to 207 ps in shift, whose
# derate spread cost the input registers 20 ps of hold there (build t). A buffer every 60 um
# takes it apart, from the multiplexer back to the gate at the pin.
if {$func_repair} {
  set scan_port_net [[$block findBTerm scan_clk] getNet]
  set scan_gate [[lindex [$scan_port_net getITerms] 0] getInst]
  set branch_net NULL
  foreach iterm [$scan_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch_net [$iterm getNet]
    }
  }
  set branch_loads {}
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branch_loads $iterm
    }
  }
  if {[llength $branch_loads] != 1} {
    error "The scan clock's branch [$branch_net getName] has [llength $branch_loads] loads, not the multiplexer alone."
  }
  lassign [top_buffer_to_load $scan_gate [lindex $branch_loads 0] scan_clock_branch] length stages
  puts [format "Scan clock branch %s: %.1f um, %d buffers" [$branch_net getName] $length $stages]

  # Buffer the root multiplexer's other long inputs
  # Its select comes from test_mode through an INVx1 at the pin, which drove the multiplexer about
  # 200 um away: 528 ps of slew at SS on build u (R19). test_mode is constant in both modes, so no
  # repair sees that net either.
  set root_inst [[[$block findNet clk_root] getFirstOutput] getInst]
  foreach iterm [$root_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lassign [top_buffer_to_load $driver $iterm root_input_buffer] length stages
    puts [format "Root multiplexer input %s: %.1f um from %s, %d buffers" [[$iterm getMTerm] getName] $length \
      [$driver getName] $stages]
  }
}

# Take delay back from port registers that the routed tree clocks late
set trim_count 0
set trim_nets {}
if {$func_repair} {
  source [file join [file dirname [file normalize [info script]]] clock_trim.tcl]
  lassign [top_clock_trim] trim_count trim_nets
}

# Pin swaps would change pins without changing a cell, so they stay out. Buffer removal stays
# out as well: its slew estimate crashed on this database (signal 11 in stitchTrees), and so does
# rebuffering: it builds its tree from the net's global route and stopped on a net whose three
# pins share a gcell (RSZ-0074, build s), also after a full global route. Setup is therefore
# mended here by sizing and Vt swaps, and long wires are buffered at global route. Setup is
# repaired 15 ps past zero. The port budgets count from the register nearest the mean arrival,
# and which one that is moves the inputs' budgets by up to 4 ps between sessions; and the round's
# whole route moves the rest: the release build's second placement's first round repaired setup
# to +5.2 ps on its estimate, and its route's extraction read -6.5 ps at rcv_skid/second_data[190]
# (R24). The nets that this session edits have no extracted wire here (EST-0027, and the kit's
# libraries have no wire load model), so they are timed with their pins' load alone.
# Slews and loads come first: the extracted wires put 175 pins over the 320 ps limit at SS on
# build t, which repair after the tree and at global route had met on their estimates.
# Slews are repaired with the flow's margins and before the HB delay cells are freed: freed
# first, they made 83 of the 85 buffers that repair_design put in on build t's second round.
# Hold buffers on paths that miss setup are then taken out where hold allows (hold_trim.tcl), and
# the hold repair puts delay back only where setup keeps 10 ps, for the new nets' wires, which
# this stage cannot estimate (EST-0027: the unchanged nets keep their extraction).
set hold_trim_count 0
set hold_trim_nets {}
if {$func_repair} {
  repair_design_helper
  source [file join [file dirname [file normalize [info script]]] hold_trim.tcl]
  lassign [top_hold_trim] hold_trim_count hold_trim_nets

  # Take balance delay back from the launches of the misses that the hold trim left, before sizing
  lassign [top_launch_trim] launch_count launch_nets
  incr trim_count $launch_count
  set trim_nets [dict merge $trim_nets $launch_nets]
  repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
}

# Shift's hold repair times shift alone, whose 10 ns period shows every path with setup to spare.
# On build u it put an HB4 (105 ps at SS) on sts_ready in two rounds, for a shift hold miss of a
# few picoseconds, and func setup then missed by 95.3 and 90.1 ps on the inputs' 60 loads (R19).
# The func session therefore lists the nets of every path within 50 ps of missing setup at SS,
# the input port's net included (the fourth round, which listed only nets that a cell drives, put
# a BUFx2 on sts_ready's port net),
# and the shift session may not buffer them. It also keeps the HB cells barred, so that a shift
# hold miss, a few picoseconds from the derates on the scan clock's branch, takes a plain buffer.
# The nets are made free again before the database is written.
if {$mode eq "func"} {
  if {$func_repair} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -setup_margin 10 -verbose
    top_hold_mend $::env(TOP_ROUTED_HOLD_MARGIN) 10
  }
  # The slice inputs that flat timing of the round's start finds within its margins, which the
  # timing above cannot see on the slice's view (flat_boundary.tcl). They are mended last, so that
  # no trim or repair of this session takes the cells out again.
  if {[info exists ::env(TOP_FLAT_LIST)] && $::env(TOP_FLAT_LIST) ne ""} {
    source [file join [file dirname [file normalize [info script]]] flat_boundary.tcl]
    top_flat_boundary $::env(TOP_FLAT_LIST) $::env(TOP_FLAT_HOLD_MARGIN) $::env(TOP_FLAT_SETUP_MARGIN)
  }
  set guarded [dict create]
  set unread 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 50] {
    if {[catch {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
          dict set guarded [get_full_name $net] 1
        } elseif {[set bterm [$block findBTerm [get_full_name $pin]]] ne "NULL" && [$bterm getNet] ne "NULL"} {
          # A port's pin gives no net here (NULL, and 910 paths of build u's fifth round went
          # unread): its net is taken from the port
          dict set guarded [[$bterm getNet] getName] 1
        } else {
          error "no net at [get_full_name $pin]"
        }
      }
    }]} {
      incr unread
    }
  }
  if {$unread > 0} {
    utl::error FLW 927 "$unread setup paths within 50 ps could not be read to their end, so their nets cannot all be guarded from shift's hold repair."
  }
  set stream [open $guard_file w]
  puts $stream [join [dict keys $guarded] \n]
  close $stream
  puts "Route repair: [dict size $guarded] nets within 50 ps of missing func setup at SS, kept from shift's hold repair"
} else {
  if {![file exists $guard_file]} {
    error "Route repair: no list of func's setup-critical nets ($guard_file); run the func session first"
  }
  set stream [open $guard_file]
  set guarded [split [string trim [read $stream]] \n]
  close $stream
  set kept 0
  foreach name $guarded {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      set_dont_touch $net
      incr kept
    }
  }
  puts "Route repair: $kept nets kept from shift's hold repair"
  repair_timing -hold -hold_margin $::env(TOP_ROUTED_SHIFT_HOLD_MARGIN) -verbose
  # What the repair left, beside the register; the guarded nets are still kept from it here
  source [file join [file dirname [file normalize [info script]]] hold_trim.tcl]
  top_hold_mend $::env(TOP_ROUTED_SHIFT_HOLD_MARGIN) 10
  foreach name $guarded {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      unset_dont_touch $net
    }
  }
}

# Legalize the new and resized cells around the locked unchanged ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the nets of every new, resized or moved cell
set added 0
set added_masters {}
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Stop on a removed cell, whose joined nets this stage would not route again
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]] - $trim_count - $hold_trim_count}]
if {$removed != 0} {
  error "Route repair: $removed cells were removed"
}
puts "Route repair: cells added by master: $added_masters"
puts "Route repair: $added cells added, $resized resized, $moved moved, $trim_count clock delay buffers and $hold_trim_count hold buffers taken out"

# Destroy their wires and those of the nets that the clock trim joined, so that the detailed
# route takes them up again
dict for {name net} [dict merge $trim_nets $hold_trim_nets] {
  dict set touched $name $net
}
puts "Route repair: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
