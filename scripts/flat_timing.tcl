# Flat timing across the slice and the top

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "flat timing: cannot run: $message"
  exit 2
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set clocks [setting FLAT_CLOCKS propagated]
if {$corner ni {SS FF}} {
  cannot_run "FLAT_CORNER is $corner, wanted SS or FF"
}
if {$mode ni {func shift}} {
  cannot_run "FLAT_MODE is $mode, wanted func or shift"
}
if {$clocks ni {propagated ideal}} {
  cannot_run "FLAT_CLOCKS is $clocks, wanted propagated or ideal"
}
set top_run [setting FLAT_TOP_RUN build/signoff/oce_top]
set slice_run [setting FLAT_SLICE_RUN build/signoff/oce_slice]
set top_netlist [setting FLAT_TOP_NETLIST $top_run/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_run/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_run/parasitics/$corner.spef]
set slice_spef [setting FLAT_SLICE_SPEF $slice_run/parasitics/$corner.spef]
set sdc_files [setting FLAT_SDC constraints/oce_top_$mode.sdc]
set work [setting FLAT_WORK build/checks/flat_timing]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

puts "flat timing: mode $mode, corner $corner, clocks $clocks"
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef {*}$sdc_files] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
  puts "flat timing: input [file normalize $file] ([file size $file] bytes, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}

# Copy the sequential libraries without the clock gates' condition
# OpenSTA passes no clock through an ICG arc whose 'when' condition is decided by case analysis.
# In shift mode that left 1,024 of the 1,260 endpoints behind the slice inputs untimed, so the
# run reads copies without the condition.
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $work
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
  set source $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set copy $work/[file tail $source]
  set stream [open $source]
  set text [read $stream]
  close $stream
  set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$removed == 0} {
    cannot_run "no clock gate condition found in $source"
  }
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend libraries $copy
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib

# Load the cells and the netlists
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    cannot_run "no library $library"
  }
  read_liberty $library
}
puts "flat timing: read [llength $libraries] libraries of corner $corner"
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design oce_top} message] || [sta::top_instance] eq "NULL"} {
  cannot_run "link_design oce_top failed: $message"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {$instance eq "" || [get_property $instance ref_name] ne "oce_slice" || [get_property $instance is_hierarchical] != 1} {
    cannot_run "$slice is not a linked copy of oce_slice"
  }
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
puts "flat timing: linked oce_top with [llength $slices] copies of oce_slice, $leaf_count leaf cells"

# Read the parasitics of each level
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
    $annotation -> unannotated listed partial partial_listed]} {
  cannot_run "unparsed parasitic annotation report: $annotation"
}

# Count the unannotated drivers that have a load
# An input port that nothing reads drives a net with no wire, which no extraction annotates.
set unloaded 0
set loaded {}
foreach name [concat $listed $partial_listed] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq ""} {
    cannot_run "unannotated driver $name has no net"
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {$unloaded + [llength $loaded] != $unannotated + $partial} {
  cannot_run "unparsed parasitic annotation report: $annotation"
}
puts "flat timing: parasitics leave $unannotated drivers unannotated and $partial partially annotated, $unloaded of them without a load"
if {[llength $loaded] > 0} {
  cannot_run "[llength $loaded] loaded nets without parasitics: [lrange $loaded 0 19]"
}

# Keep the clock out of the slices while the constraints are read
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where each slice is a block that the mean leaves out. Linked flat, the slices' registers
# would join that mean and move every port budget later (12.5 ps at SS on build i of R8). The
# top's two status memories stay in the mean, which they move by less than 0.01 ps.
set slice_clock_cells {}
foreach slice $slices {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $slice/clk] -filter "direction == input"]
  if {[llength $loads] == 0} {
    cannot_run "no clock load inside $slice"
  }
  lappend slice_clock_cells {*}[get_cells -of_objects $loads]
}
set_disable_timing $slice_clock_cells

# Read the top's constraints for the mode
# The slices are linked as netlists, so the derate that the top gives a slice's timing view does not apply.
set ::env(SLICE_VIEWS) corners
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach sdc $sdc_files {
  source $sdc
}
unset_disable_timing $slice_clock_cells

# Propagate the clocks again, which OpenSTA needs before it clocks the slices' registers again
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Check that the port budgets count from a register of the top
foreach key [array names ::clock_arrival::chosen] {
  set reference [lindex [split $key ,] 1]
  if {[lsearch -exact $slices [lindex [split $reference /] 0]] >= 0} {
    cannot_run "port budgets count from $reference, inside a slice"
  }
  puts "flat timing: port budgets of [lindex [split $key ,] 0] count from $reference"
}
if {$clocks eq "propagated" && [array size ::clock_arrival::chosen] == 0} {
  cannot_run "the constraints chose no reference register for the port budgets"
}

# Derate the slices' memories as the slice's constraints do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Check that every endpoint is timed
with_output_to_variable setup_problems { check_setup -verbose }
set registers [llength [all_registers -cells]]
if {[string trim $setup_problems] ne ""} {
  puts [join [lrange [split $setup_problems \n] 0 40] \n]
  cannot_run "check_setup is not clean over the $registers registers"
}
puts "flat timing: check_setup is clean over $registers registers, clocks [get_full_name [all_clocks]]"

# Measure the whole design
proc ps {value} {
  format %.1f $value
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    cannot_run "no slack was measured (got '$value')"
  }
}
puts "flat timing: whole design setup WNS [ps $setup_wns] ps TNS [ps $setup_tns] ps, hold WNS [ps $hold_wns] ps TNS [ps $hold_tns] ps"

# Measure the paths between the levels
set inputs {}
set outputs {}
foreach slice $slices {
  lappend inputs {*}[get_pins -filter "direction == input" $slice/*]
  lappend outputs {*}[get_pins -filter "direction == output" $slice/*]
}
puts "flat timing: [llength $inputs] slice inputs and [llength $outputs] slice outputs"
set crossing_failed 0
foreach {direction pins} [list "top to slice" $inputs "slice to top" $outputs] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $ends] == 0} {
      cannot_run "no $check path $direction"
    }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set negative 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr negative
      }
    }
    set status [expr {$worst < 0 ? "FAIL" : "ok"}]
    if {$worst < 0} {
      set crossing_failed 1
    }
    puts "flat timing: $direction $check WNS [ps $worst] ps TNS [ps $total] ps over [llength $ends] endpoints, $negative negative: $status"
  }
}

# Check the slew limits across the levels
# Each level's sign-off checks the slews of its own cells on its own wires. A pin inside a slice
# that a top wire drives is seen with both only here: build u put 352.6 ps on an input buffer of
# u_slice0 at SS, against its 320 ps limit (R19).
if {[catch {sta::max_slew_violation_count} slew_violations] || ![string is integer -strict $slew_violations]} {
  cannot_run "no count of slew violations ($slew_violations)"
}
puts "flat timing: max slew $slew_violations pins over their limit: [expr {$slew_violations > 0 ? "FAIL" : "ok"}]"
if {$slew_violations > 0} {
  report_check_types -max_slew -violators -digits 1
}

# The slice input that a path or a pin inside a slice is reached through
# Inside the slice's netlist an input port is the net of its own name, so the net of the first pin
# inside a slice names the port.
proc slice_input_of {pin_name} {
  if {![regexp {^(u_slice[0-3])/} $pin_name -> slice]} {
    return ""
  }
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} {
    return ""
  }
  set port_pin [get_pins -quiet [get_full_name $net]]
  if {$port_pin eq "" || [get_property $port_pin direction] ne "input"} {
    return ""
  }
  return [get_full_name $port_pin]
}

# List the slice inputs whose paths come within a margin of missing, for the top's routed repair
# Each line gives the check, the slice input and its worst slack in ps: setup and hold of a path
# from the top into a slice, and slew of a pin inside a slice that a slice input's net drives. With
# FLAT_BOUNDARY_PINS, the worst setup and hold slack through each listed slice input follows.
set boundary_list [setting FLAT_BOUNDARY_LIST ""]
if {$boundary_list ne ""} {
  set boundary_slack [setting FLAT_BOUNDARY_SLACK 15]
  set listed [dict create]
  foreach {check side} {setup max hold min} {
    foreach end [find_timing_paths -through $inputs -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max $boundary_slack] {
      # The path enters a slice where a point lies in another slice than the one before it; a
      # path that starts in one slice and ends in another enters the last one through the port
      set port ""
      set previous ""
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set inside [expr {[regexp {^(u_slice[0-3])/} $name -> slice] ? $slice : ""}]
        if {$inside ne "" && $inside ne $previous} {
          set port [slice_input_of $name]
        }
        set previous $inside
      }
      if {$port eq ""} {
        cannot_run "no slice input found on the $check path to [get_full_name [get_property $end endpoint]]"
      }
      set slack [get_property $end slack]
      if {![dict exists $listed $check,$port] || $slack < [dict get $listed $check,$port]} {
        dict set listed $check,$port $slack
      }
    }
  }
  if {$slew_violations > 0} {
    with_output_to_variable slew_report { report_check_types -max_slew -violators -digits 3 }
    set read_lines 0
    foreach line [split $slew_report \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
        incr read_lines
        set port [slice_input_of $pin]
        if {$port ne ""} {
          dict set listed slew,$port $slack
        }
      }
    }
    if {$read_lines != $slew_violations} {
      cannot_run "read $read_lines of $slew_violations slew violations from the report"
    }
  }
  set through [setting FLAT_BOUNDARY_PINS ""]
  if {$through ne ""} {
    set stream [open $through]
    set names [split [string trim [read $stream]] \n]
    close $stream
    foreach name $names {
      if {$name eq ""} {
        continue
      }
      if {[get_pins -quiet $name] eq ""} {
        cannot_run "no slice input $name"
      }
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through [get_pins $name] -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
          cannot_run "no $check path through $name"
        }
        dict set listed through_$check,$name [get_property [lindex $ends 0] slack]
      }
    }
  }
  set stream [open $boundary_list w]
  dict for {key slack} $listed {
    lassign [split $key ,] check port
    puts $stream "$check $port [ps $slack]"
  }
  close $stream
  puts "flat timing: [dict size $listed] lines in the boundary list [file normalize $boundary_list]"
}

# Report the worst paths between the levels
foreach {direction pins} [list "top to slice" $inputs "slice to top" $outputs] {
  foreach {check side} {setup max hold min} {
    puts "\nflat timing: worst $check path $direction"
    report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# Report the worst paths of the whole design
puts "\nflat timing: worst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "\nflat timing: worst hold path"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Judge the slack
set failed [expr {$setup_wns < 0 || $hold_wns < 0 || $crossing_failed || $slew_violations > 0}]
puts [format "flat timing %s %s: setup WNS %s ps, hold WNS %s ps, %s clocks: %s" $mode $corner [ps $setup_wns] \
  [ps $hold_wns] $clocks [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
