# Take hold buffers out of paths that miss setup, where hold allows

# Hold repair after the tree and in the routed repair puts its delay where the estimate shows
# setup to spare. On build u's extracted wires, every one of the 70 endpoints that missed setup
# at SS had an HB delay cell on its path (74 in all), most of them on inputs that fan out to
# registers whose clocks differ (sts_ready into 60 status queue registers, bm_rcv_data into
# rcv_skid), where one buffer at the input delays every load for the hold of a few (R19).
#
# This takes out each HB cell on a path that misses setup at SS whose removal leaves every hold
# check through it at least top_hold_trim_margin at FF, joining its loads to its input net. The
# hold repair that follows in the same stage then puts back only the delay that each load needs,
# and only where setup allows. The input net of each cell taken out is returned, so that it is
# routed again. A cell whose removal would leave less than the margin is swapped instead for the
# smallest HB cell that keeps it: build u's fourth round kept an HB4 (106 ps at SS) on sts_ready
# whose removal would have left 1.6 ps of hold, and setup missed by 7.7 ps through it (R19).
# The swapped cell's nets are routed again as a resized cell's are.

set top_hold_trim_margin 5.0

proc top_hold_trim {} {
  global top_hold_trim_margin
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match {HB*} [get_property $cell ref_name]]} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  puts "Hold trim: [llength $paths] endpoints miss setup, with [dict size $candidates] HB cells on their paths"

  set removed 0
  set swaps 0
  set put_back 0
  set nets [dict create]
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    # Hold through the cell at FF, and the cell's share of it
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    if {$slack eq ""} {
      puts "Hold trim: $name kept, no hold check through it"
      continue
    }
    if {$slack - $delay < $top_hold_trim_margin} {
      # Too little hold to take it out: swap it for the smallest HB cell of its Vt that still
      # keeps the margin, timed on the same extracted wires after each swap
      set master [[$inst getMaster] getName]
      set swapped ""
      if {[regexp {^HB([0-9])(xp67_ASAP7_75t_.*)$} $master -> size suffix]} {
        for {set smaller 1} {$smaller < $size} {incr smaller} {
          replace_cell [get_cells $name] [lindex [get_lib_cells HB${smaller}${suffix}] 0]
          set new_slack [get_property [get_pins $name/Y] slack_min]
          if {$new_slack ne "" && $new_slack >= $top_hold_trim_margin} {
            set swapped HB${smaller}${suffix}
            break
          }
        }
        if {$swapped eq ""} {
          replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
        }
      }
      if {$swapped eq ""} {
        puts [format "Hold trim: %s kept, hold %.1f ps through it, %.1f ps of it its own" $name $slack $delay]
      } else {
        incr swaps
        puts [format "Hold trim: %s swapped from %s to %s, hold %.1f ps through it, was %.1f ps" $name $master \
          $swapped $new_slack $slack]
      }
      continue
    }
    set input_net [$input getNet]
    set output_net [$output getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$output_net getBTerms]] > 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set load_pins {}
    foreach iterm $loads {
      lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach iterm $loads {
      $iterm connect $input_net
    }
    dict set nets [$input_net getName] $input_net

    # The slack less the cell's delay is an estimate: the joined net's load and wire move the
    # arrivals too. Round 2 of the release build's first placement took out an HB cell at 9.1 ps
    # by that estimate, hold at status_queue.sts_valid then read 0.8 ps, and the hold repair put
    # an HB4 at the input sts_ready, ahead of all 60 of its loads, which the next round's setup
    # missed through (R24). Hold at the former loads is therefore read again after the cell is
    # out, and where it is short of the margin the smallest HB cell that restores it goes back at
    # those loads alone, where the cell stood.
    set back_slack [top_hold_trim_worst $load_pins]
    if {$back_slack ne "" && $back_slack < $top_hold_trim_margin} {
      set back ""
      if {[regexp {^HB([0-9])(xp67_ASAP7_75t_.*)$} $master -> size suffix]} {
        set dbu [$block getDbUnitsPerMicron]
        for {set smaller 1} {$smaller <= $size} {incr smaller} {
          set cell HB${smaller}${suffix}
          if {$back eq ""} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
              -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_trim_back
            # The new cell is the one that now drives the first load
            set driver [[[top_hold_trim_iterm [lindex $load_pins 0]] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
              utl::error FLW 948 "Hold trim: no cell drives [lindex $load_pins 0] after $name was put back."
            }
            set back [[$driver getInst] getName]
          } else {
            replace_cell [get_cells $back] [lindex [get_lib_cells $cell] 0]
          }
          set new_slack [top_hold_trim_worst $load_pins]
          if {$new_slack ne "" && $new_slack >= $top_hold_trim_margin} {
            break
          }
        }
      }
      if {$back eq ""} {
        utl::error FLW 947 "Hold trim: $name ($master) taken out left hold at [format %.1f $back_slack] ps and cannot be put back."
      }
      set back_name $back
      set back_master [[[$block findInst $back] getMaster] getName]
      # Counted as taken out, since the route repair counts the cell put back as an added one
      incr removed
      incr put_back
      puts [format "Hold trim: %s taken out left hold at %.1f ps, %s (%s) put back at its %d loads, hold %.1f ps" \
        $name $back_slack $back_name $back_master [llength $load_pins] [top_hold_trim_worst $load_pins]]
      continue
    }
    incr removed
    puts [format "Hold trim: %s taken out, hold %.1f ps through it less its %.1f ps, %s ps at its loads after" \
      $name $slack $delay [expr {$back_slack eq "" ? "no check" : [format %.1f $back_slack]}]]
  }
  puts "Hold trim: $removed HB cells taken out ($put_back of them put back at their own loads), $swaps swapped for smaller ones"
  return [list $removed $nets]
}

# A load pin's odb terminal from its name
proc top_hold_trim_iterm {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 949 "Hold trim: no instance for $pin_name."
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

# The worst hold slack at FF over a list of pins, or "" where none of them has a hold check
proc top_hold_trim_worst {pin_names} {
  set worst ""
  foreach pin [get_pins $pin_names] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Hold misses that the hold repair leaves, mended beside the register
# repair_timing -hold puts its delay at the driver's output, ahead of the whole net, and leaves an
# endpoint where that would break a slew or setup limit elsewhere on the net (RSZ-0064). Round 2
# of the release build's second placement left rcv_skid/first_data[188] at -12.2 ps of hold at SS
# that way, with 249.6 ps of setup to spare: a BUFx12f drives the 55 ps wire from the pin
# bm_rcv_data[188] to both skid entries, and an HB cell at its output would drive that wire (R24).
# Each endpoint still short of the hold margin gets the smallest HB cell that meets it, placed at
# the endpoint's pin and driving that pin alone, where its setup keeps setup_margin; nets kept from
# the repair (dont_touch, the shift session's guard list) are left alone. The cells' names start
# with hold_mend.
# Every endpoint's slacks are read before the first cell goes in. An edited net loses its
# extracted wire in this session (EST-0027), so a slack read after the edit omits the wire ahead of
# the new cell: on that endpoint an HB4 read as 9.7 ps of hold. Each cell is judged instead by its
# own delay, the least of its edges at either corner for hold and the most for setup, added to the
# slacks read before. Path ends are not kept across edits either, since asking one for a property
# after the netlist changed stopped the session (signal 6 in sta::Properties::getProperty).
proc top_hold_mend {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set endpoints {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend endpoints [list $pin $name]
    }
  }
  set checks {}
  foreach entry $endpoints {
    lassign $entry pin name
    lappend checks [list $pin $name [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  set mended 0
  set unmended {}
  foreach check $checks {
    lassign $check pin name hold setup
    if {$hold eq "" || $hold >= $hold_margin} {
      continue
    }
    if {[string last / $name] < 0} {
      lappend unmended "$name: an output port"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      lappend unmended "$name: not a pin of an instance"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unmended "$name: no net"
      continue
    }
    if {[$net isDoNotTouch]} {
      lappend unmended [format "%s: hold %.1f ps, its net %s is kept from repair" $name $hold [$net getName]]
      continue
    }
    if {$setup eq ""} {
      set setup 1e9
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set cell ""
    set kept ""
    set kept_hold $hold
    set kept_setup $setup
    for {set size 1} {$size <= 4} {incr size} {
      set master HB${size}xp67_ASAP7_75t_R
      if {$cell eq ""} {
        insert_buffer -buffer_cell $master -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_mend
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          utl::error FLW 950 "Hold mend: no cell drives $name after a delay cell was put there."
        }
        set cell [[$driver getInst] getName]
      } else {
        replace_cell [get_cells $cell] [lindex [get_lib_cells $master] 0]
      }
      lassign [top_hold_mend_delay $cell] least most
      set new_hold [expr {$hold + $least}]
      set new_setup [expr {$setup - $most}]
      if {$new_setup < $setup_margin} {
        # Too much: go back to the last size that kept setup, or take the cell out
        if {$kept ne ""} {
          replace_cell [get_cells $cell] [lindex [get_lib_cells $kept] 0]
        } else {
          top_hold_mend_remove $cell
          set cell ""
        }
        break
      }
      set kept $master
      set kept_hold $new_hold
      set kept_setup $new_setup
      if {$new_hold >= $hold_margin} {
        break
      }
    }
    if {$cell eq ""} {
      lappend unmended [format "%s: hold %.1f ps, setup %.1f ps, an HB1 would take setup below %.1f ps" \
        $name $hold $setup $setup_margin]
      continue
    }
    incr mended
    puts [format "Hold mend: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps by the cell's delay, %s (%s) at the pin" \
      $name $hold $kept_hold $setup $kept_setup $cell $kept]
  }
  foreach line $unmended {
    puts "Hold mend: not mended, $line"
  }
  puts "Hold mend: [llength $checks] endpoints within $hold_margin ps of hold, $mended mended at the pin, [llength $unmended] not"
  return $mended
}

# A delay cell's own delay from A to Y: the least of its edges at either corner and the most
proc top_hold_mend_delay {cell} {
  set a [get_pins $cell/A]
  set y [get_pins $cell/Y]
  set least ""
  set most ""
  foreach edge {rise fall} {
    set fast [expr {[get_property $y arrival_min_$edge] - [get_property $a arrival_min_$edge]}]
    set slow [expr {[get_property $y arrival_max_$edge] - [get_property $a arrival_max_$edge]}]
    if {$least eq "" || $fast < $least} {
      set least $fast
    }
    if {$most eq "" || $slow > $most} {
      set most $slow
    }
  }
  return [list $least $most]
}

# Take a delay cell that top_hold_mend put in out again, joining its load back to its input net
proc top_hold_mend_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
}
