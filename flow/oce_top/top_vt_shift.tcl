# Shift hold after the top's final Vt swaps
#
# top_vt_swap.tcl times func alone. A cell that it swaps to a faster Vt for func setup can lie on a
# path that shift's hold repair lengthened: on the release build's second round, shift's repair put
# four BUFx2 on bm_rcv_data[188] ahead of rcv_skid/second_data[188] for a shift hold miss of
# 25.8 ps at FF, and func setup there went from +253 to -26.3 ps once routed (R25). Swapping those
# cells back to speed would take shift hold below zero again. This step loads shift as the rounds'
# shift session does (the fast corner alone, the clock gates' condition dropped, the shift
# constraints), and takes back each swap to a faster Vt whose cell then carries a shift hold path
# within TOP_SWAP_HOLD_MARGIN, or, for a clock cell, whose registers then launch one, where taking
# it back gains hold. The func setup or port skew that such a swap had mended is then short again,
# and the final timing and sign-off show it.

source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) fast
source [file join [file dirname [file normalize [info script]]] .. scripts gate_condition.tcl]
drop_gate_condition FAST_LIB_FILES $::env(OBJECTS_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_SWAP_ODB)
read_spef -corner fast $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TOP_SDC)] oce_top_shift.sdc]
set_propagated_clock [all_clocks]

set hold_margin [expr {[info exists ::env(TOP_SWAP_HOLD_MARGIN)] ? $::env(TOP_SWAP_HOLD_MARGIN) : 5.0}]
set block [ord::get_db_block]
set list_file [file rootname $::env(TOP_SWAP_ODB)]_vt_swaps.txt
if {![file exists $list_file]} {
  utl::error FLW 955 "Vt shift check: no list of swaps ($list_file)."
}

# Worst hold through a cell's outputs
proc shift_hold_through {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

puts "Vt shift check: worst shift hold at FF after the swaps:"
report_worst_slack -min -digits 1

# Read the swaps
set stream [open $list_file]
set entries {}
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} count] || $count != 5} {
    close $stream
    utl::error FLW 956 "Vt shift check: unreadable line in $list_file: $line"
  }
  lappend entries $line
}
close $stream

# Worst hold from the registers that a clock cell drives
proc shift_hold_from_sinks {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "CLK"} {
        continue
      }
      set slack [shift_hold_through [$load getInst]]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Take back the setup and clock swaps that shift hold cannot afford
# A clock cell swapped faster clocks its registers earlier, so the hold of the paths that they
# launch is read at their outputs.
set checked 0
set taken_back 0
set kept_short {}
foreach entry $entries {
  lassign $entry cell_name from to check endpoint
  if {$check ni {setup clock}} {
    continue
  }
  incr checked
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to} {
    utl::error FLW 957 "Vt shift check: $cell_name is not the $to that the swap list names."
  }
  set hold_proc [expr {$check eq "clock" ? "shift_hold_from_sinks" : "shift_hold_through"}]
  set hold [$hold_proc $inst]
  if {$hold eq "" || $hold >= $hold_margin} {
    continue
  }
  replace_cell [get_cells $cell_name] [lindex [get_lib_cells $from] 0]
  set back [$hold_proc $inst]
  if {$back eq "" || $back <= $hold} {
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells $to] 0]
    lappend kept_short [format "%s (%s) shift hold %.1f ps through it, no gain from %s" $cell_name $to $hold $from]
    continue
  }
  puts [format "Vt shift check: %s back from %s to %s, shift hold %.1f -> %.1f ps (func %s swap for %s)" \
    $cell_name $to $from $hold $back $check $endpoint]
  incr taken_back
}
foreach line $kept_short {
  puts "Vt shift check: kept, $line"
}
puts "Vt shift check: $checked setup and clock swaps checked, $taken_back taken back, [llength $kept_short] kept below the margin"
puts "Vt shift check: worst shift hold at FF after the check:"
report_worst_slack -min -digits 1
if {$taken_back > 0} {
  write_db $::env(TOP_SWAP_ODB)
}
