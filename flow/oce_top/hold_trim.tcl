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
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach iterm $loads {
      $iterm connect $input_net
    }
    dict set nets [$input_net getName] $input_net
    incr removed
    puts [format "Hold trim: %s taken out, hold %.1f ps through it less its %.1f ps" $name $slack $delay]
  }
  puts "Hold trim: $removed HB cells taken out, $swaps swapped for smaller ones"
  return [list $removed $nets]
}
