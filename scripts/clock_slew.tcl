# Clock slew of one level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "clock slew: cannot run: $message"
  exit 2
}

# Settings
set corner [setting CLOCK_SLEW_CORNER SS]
set mode [setting CLOCK_SLEW_MODE func]
set odb_file [setting CLOCK_SLEW_ODB ""]
set spef_file [setting CLOCK_SLEW_SPEF ""]
set estimate [setting CLOCK_SLEW_ESTIMATE ""]
set work [setting CLOCK_SLEW_WORK build/checks/clock_slew]
set listed [setting CLOCK_SLEW_LIST 10]
set corner_views {SS slow FF fast TT typical}
if {![dict exists $corner_views $corner]} {
  cannot_run "CLOCK_SLEW_CORNER is $corner, wanted SS, FF or TT"
}
if {$mode ni {func shift}} {
  cannot_run "CLOCK_SLEW_MODE is $mode, wanted func or shift"
}
if {$odb_file eq "" || ![file readable $odb_file]} {
  cannot_run "set CLOCK_SLEW_ODB to a readable database (got '$odb_file')"
}
if {($spef_file eq "") == ($estimate eq "")} {
  cannot_run "set either CLOCK_SLEW_SPEF or CLOCK_SLEW_ESTIMATE (placement or global_routing)"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  cannot_run "no file $spef_file"
}
if {$estimate ni {"" placement global_routing}} {
  cannot_run "CLOCK_SLEW_ESTIMATE is $estimate, wanted placement or global_routing"
}
puts "clock slew: mode $mode, corner $corner"
foreach file [list $odb_file $spef_file] {
  if {$file ne ""} {
    puts "clock slew: input [file normalize $file] ([file size $file] bytes,\
      [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
  }
}

# Name the corner's cell libraries, as the platform lists them
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}

# Copy the sequential libraries without the clock gates' condition
# OpenSTA passes no clock through an ICG arc whose condition case analysis decides, and the pins
# behind the gate would then have no clock slew to read.
file mkdir $work
source [file join [file dirname [file normalize [info script]]] .. flow scripts gate_condition.tcl]
set ::env(CLOCK_SLEW_LIBRARIES) $libraries
if {[catch {drop_gate_condition CLOCK_SLEW_LIBRARIES $work} message]} {
  cannot_run $message
}
set libraries $::env(CLOCK_SLEW_LIBRARIES)

# Add the memories' views, which are typical only, and the slice's view of the corner at the top
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
set slice_views [setting CLOCK_SLEW_SLICE_VIEWS ""]
if {$slice_views ne ""} {
  lappend libraries $slice_views/oce_slice_[dict get $corner_views $corner].lib
}

# Load the libraries and the database
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    cannot_run "no library $library"
  }
  read_liberty $library
}
puts "clock slew: read [llength $libraries] libraries of corner $corner"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb_file holds no block"
}
set design [$block getName]
if {$design ni {oce_slice oce_top}} {
  cannot_run "design $design is neither oce_slice nor oce_top"
}
if {$design eq "oce_top" && $slice_views eq ""} {
  cannot_run "set CLOCK_SLEW_SLICE_VIEWS to the folder of the slice's views"
}
puts "clock slew: design $design, [llength [$block getInsts]] instances"

# Annotate the parasitics
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    cannot_run "read_spef failed: $message"
  }
  puts "clock slew: parasitics from [file tail $spef_file]"
} else {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -$estimate} message]} {
    cannot_run "estimate_parasitics -$estimate failed: $message"
  }
  puts "clock slew: parasitics estimated from $estimate[expr {$estimate eq "placement" ? ", clock wires as M5" : ""}]"
}

# Read the mode's constraints as sign-off reads them, with the tree built
set sdc_file [setting CLOCK_SLEW_SDC constraints/${design}_$mode.sdc]
if {![file readable $sdc_file]} {
  cannot_run "no file $sdc_file"
}
set ::env(SLICE_VIEWS) corners
unset -nocomplain ::env(SLICE_FLOW_SCAN_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  cannot_run "read_sdc $sdc_file failed: $message"
}
set_propagated_clock [all_clocks]
puts "clock slew: constraints [file normalize $sdc_file]"

# Read each clock's transition limit as the constraints set it
source [file join [file dirname [file normalize [info script]]] .. flow scripts clock_slew_limit.tcl]
set clocks [get_full_name [all_clocks]]
if {[llength $clocks] == 0} {
  cannot_run "the constraints define no clock"
}
set limits {}
foreach clock $clocks {
  if {[catch {clock_slew_limit $clock $work} limit]} {
    cannot_run $limit
  }
  dict set limits $clock $limit
  puts "clock slew: clock $clock, clock-path transition limit $limit ps"
}

# Classify a pin that the clock reaches
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell eq ""} {
    return unlinked
  }
  set name [get_name $library_cell]
  if {$name eq "oce_slice"} {
    return slice
  }
  if {[string match fakeram* $name]} {
    return memory
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[get_property $library_cell is_buffer]} {
    return buffer
  }
  if {[get_property $library_cell is_inverter]} {
    return inverter
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return logic
}

# Trace each clock from its sources through buffers, inverters, gates and logic to its sinks
set tree_pins [dict create]
foreach clock $clocks {
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    dict set tree_pins [get_full_name $source] [list $clock port]
    lappend queue $source
  }
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $driver]
    if {[get_property $driver is_port]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        cannot_run "clock source $name is not a connected port"
      }
      set net [get_nets [[$bterm getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $tree_pins $name]} {
        continue
      }
      set kind [pin_kind $load]
      dict set tree_pins $name [list $clock $kind]
      if {$kind in {buffer inverter gate logic}} {
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          set output_name [get_full_name $output]
          if {![dict exists $tree_pins $output_name]} {
            dict set tree_pins $output_name [list $clock $kind]
            lappend queue $output
          }
        }
      }
    }
  }
}

# Count the pins of each kind
set counts [dict create]
dict for {name entry} $tree_pins {
  dict incr counts [lindex $entry 1]
}
set sinks 0
foreach kind {register memory slice} {
  if {[dict exists $counts $kind]} {
    incr sinks [dict get $counts $kind]
  }
}
puts "clock slew: [dict size $tree_pins] clock pins:[join [lmap {kind count} [lsort -stride 2 $counts] {format " %d %s" $count $kind}] ,]"
if {$sinks == 0} {
  cannot_run "no register, memory or slice clock pin found below [join $clocks {, }]"
}
if {[dict exists $counts unlinked]} {
  cannot_run "[dict get $counts unlinked] clock pins belong to cells without a library view"
}
if {$design eq "oce_top" && (![dict exists $counts slice] || [dict get $counts slice] != 4)} {
  cannot_run "the clock reaches [expr {[dict exists $counts slice] ? [dict get $counts slice] : 0}] slice clock pins, wanted 4"
}

# Read the slew at every pin, the worse of rise and fall
set readings {}
dict for {name entry} $tree_pins {
  lassign $entry clock kind
  set pin [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      cannot_run "unparsed $property '$value' at $name"
    }
    set slew [expr {max($slew, $value)}]
  }
  if {$slew <= 0.0} {
    cannot_run "no slew computed at $name ($kind)"
  }
  lappend readings [list $name $kind $clock $slew [dict get $limits $clock]]
}

# Report the worst pins and the worst of each kind
set readings [lsort -real -decreasing -index 3 $readings]
puts "clock slew: worst pins"
foreach reading [lrange $readings 0 [expr {$listed - 1}]] {
  lassign $reading name kind clock slew limit
  puts [format "  %7.1f ps  limit %5.1f  %-8s %s" $slew $limit $kind $name]
}
foreach kind [lsort [dict keys $counts]] {
  set worst [lsearch -inline -index 1 $readings $kind]
  puts [format "clock slew: worst %s %.1f ps at %s" $kind [lindex $worst 3] [lindex $worst 0]]
}

# Judge the slews
set over 0
foreach reading $readings {
  if {[lindex $reading 3] > [lindex $reading 4]} {
    incr over
  }
}
set worst [lindex $readings 0]
set status [expr {$over > 0 ? "FAIL" : "PASS"}]
puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s (%s), limit %s ps, %d over: %s" $design $mode $corner \
  [llength $readings] [lindex $worst 3] [lindex $worst 0] [lindex $worst 1] [lindex $worst 4] $over $status]
exit [expr {$over > 0}]
