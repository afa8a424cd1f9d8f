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
