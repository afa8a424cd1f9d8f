# Mend the slice inputs that flat timing finds short of its margins
#
# The slice's timing view holds scalar checks and clock-tree delays, characterized with ideal
# slews at its ports. The top delivers the clock to u_slice1 with 163 ps of slew at FF (44 to 94 ps
# to the other three slices) and some inputs with up to 352 ps at SS. On build u's fifth round the
# top's own timing on the view read an input's hold 27.5 ps better than flat timing did
# (u_slice1/slice_pp_data[18]: +26.6 ps against -0.9 ps at FF) and a scan input's setup 40.9 ps
# better (scan_in[3] into u_slice1: +32.9 ps against -8.0 ps at SS), and flat timing found one
# input buffer of u_slice0 at 352.6 ps of slew against its 320 ps limit (R19). The round's flat
# timing on its starting database lists the slice inputs within the margins (flat_timing.tcl,
# FLAT_BOUNDARY_LIST), and this stage mends them on the top's side of the pin:
#   hold  - a delay cell beside the slice pin, the smallest whose delay at FF covers the deficit,
#           where flat setup at SS through the pin keeps the margin after the cell's delay
#   setup - the buffer that drives the slice pin is swapped for BUFx6f of its Vt, or a BUFx6f is
#   slew    put beside the driver to carry the wire, where flat hold at FF through the pin keeps
#           the margin after the speed-up
# The delays are the kit's tables: FF at 5 ps of input slew into 0.36 fF less the 5% early derate,
# SS at 20 ps into 1.44 fF with the 5% late derate. A swap to BUFx6f saves at most the hold
# slack's whole margin, so a pin is mended for setup only where FF hold keeps twice the margin.

# Read a flat timing list into a dict of check,port to the worst slack listed
proc top_flat_read_list {list_file} {
  if {![file readable $list_file]} {
    utl::error FLW 930 "No flat timing list $list_file."
  }
  set stream [open $list_file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set entries [dict create]
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(setup|hold|slew|through_setup|through_hold) (u_slice[0-3]/\S+) (-?[0-9]+\.[0-9]+)$} \
        $line -> check port slack]} {
      utl::error FLW 931 "Unparsed line in the flat timing list $list_file: $line"
    }
    if {![dict exists $entries $check,$port] || $slack < [dict get $entries $check,$port]} {
      dict set entries $check,$port $slack
    }
  }
  return $entries
}

proc top_flat_boundary {list_file hold_margin setup_margin} {
  set block [ord::get_db_block]
  set delay_cells {
    {HB1xp67_ASAP7_75t_R 11 40}
    {HB2xp67_ASAP7_75t_R 18 60}
    {HB3xp67_ASAP7_75t_R 25 85}
    {HB4xp67_ASAP7_75t_R 33 115}
  }

  set entries [top_flat_read_list $list_file]
  set ports [lsort -unique [lmap key [dict keys $entries] { lindex [split $key ,] 1 }]]

  set delayed 0
  set sped 0
  set unmended {}
  foreach port $ports {
    lassign [split $port /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 932 "Flat timing lists $port, which the top does not have."
    }
    set net [$iterm getNet]
    set hold [expr {[dict exists $entries hold,$port] ? [dict get $entries hold,$port] : ""}]
    set setup [expr {[dict exists $entries setup,$port] ? [dict get $entries setup,$port] : ""}]
    set slew [dict exists $entries slew,$port]

    if {$hold ne "" && $hold < $hold_margin} {
      # Hold: a delay cell at the pin
      if {![dict exists $entries through_setup,$port]} {
        utl::error FLW 933 "Flat timing lists hold on $port but no setup slack through it."
      }
      set through_setup [dict get $entries through_setup,$port]
      set deficit [expr {$hold_margin - $hold}]
      set chosen ""
      foreach cell $delay_cells {
        lassign $cell master fast slow
        if {$fast >= $deficit} {
          if {$through_setup - $slow >= $setup_margin} {
            set chosen $master
          }
          break
        }
      }
      if {$chosen eq ""} {
        lappend unmended "$port hold [format %.1f $hold] ps, setup [format %.1f $through_setup] ps through it"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 934 "No place for the pin $port."
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $chosen -load_pins [get_pins $port] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name flat_hold
      puts [format "Flat boundary: %s hold %.1f ps, setup %.1f ps through it: %s at the pin" $port $hold \
        $through_setup $chosen]
      incr delayed
    } elseif {($setup ne "" && $setup < $setup_margin) || $slew} {
      # Setup or slew: a stronger driver for the wire into the pin
      if {![dict exists $entries through_hold,$port]} {
        utl::error FLW 935 "Flat timing lists setup or slew on $port but no hold slack through it."
      }
      set through_hold [dict get $entries through_hold,$port]
      set what [expr {$slew ? "slew over its limit" : [format "setup %.1f ps" $setup]}]
      if {$through_hold < 2 * $hold_margin} {
        lappend unmended "$port $what, hold [format %.1f $through_hold] ps through it"
        continue
      }
      set driver_iterm [$net getFirstOutput]
      if {$driver_iterm eq "NULL"} {
        utl::error FLW 936 "The net into $port has no driver in the top."
      }
      set driver [$driver_iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^BUFx[2-5]_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        replace_cell [$driver getName] BUFx6f_ASAP7_75t_$vt
        puts [format "Flat boundary: %s %s, hold %.1f ps through it: %s from %s to BUFx6f_ASAP7_75t_%s" \
          $port $what $through_hold [$driver getName] $master $vt]
      } else {
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $port] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name flat_drive
        puts [format "Flat boundary: %s %s, hold %.1f ps through it: BUFx6f_ASAP7_75t_L beside %s (%s)" \
          $port $what $through_hold [$driver getName] $master]
      }
      incr sped
    }
  }
  foreach line $unmended {
    utl::warn FLW 937 "Flat boundary: not mended, the other check lacks room: $line"
  }
  puts "Flat boundary: [llength $ports] slice inputs listed, $delayed delayed, $sped driven harder, [llength $unmended] not mended"
  return [list $delayed $sped [llength $unmended]]
}
