# ECO 2: write-first stream arbitration

# Load the base's routed top with both corners' libraries
source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Carry the B0 slice's abstract in place of the base slice's
# The base's database holds the base slice's LEF. ECO 1 moved the B0 slice's obstructions 0.1 um
# further north (143.507 to 143.609 um), so sign-off of a B0 top that kept the base's abstract
# found 12 differences from the B0 slice's LEF (R19). The B0 LEF is read as a library of its own,
# the four slices take its master (the pins are the same), and the base's master and library are
# deleted, so that the database names one oce_slice.
proc eco_swap_slice_lef {db block lef work} {
  set copy [file join $work oce_slice_b0.lef]
  file mkdir $work
  file copy -force $lef $copy
  set old_lib [$db findLib oce_slice]
  if {$old_lib eq "NULL"} {
    error "ECO 2: the base's database has no oce_slice library"
  }
  read_lef -library $copy
  set new_lib [$db findLib oce_slice_b0]
  set new_master [$new_lib findMaster oce_slice]
  set old_master [$old_lib findMaster oce_slice]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $old_master} {
      if {![$inst swapMaster $new_master]} {
        error "ECO 2: [$inst getName] cannot take the B0 slice's master"
      }
      incr swapped
    }
  }
  if {$swapped != 4} {
    error "ECO 2: $swapped slices took the B0 slice's master, not 4"
  }
  odb::dbMaster_destroy $old_master
  odb::dbLib_destroy $old_lib
  puts "ECO 2: the 4 slices now take their LEF from $lef"
}
eco_swap_slice_lef $db $block $::env(ECO_SLICE_LEF) $::env(ECO_WORK)

# Read the constraints as the routed repair does
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source [file join $::env(ECO_TOP_FLOW_DIR) route_reserve.tcl]
source [file join $::env(ECO_TOP_FLOW_DIR) .. eco eco_steps.tcl]

# Progress and slack lines
proc eco_say {message} {
  puts "ECO 2: $message"
}

proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    eco_say [format "%s, %s: setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Sum the cell area inside a box, fill left out
proc eco_density {block window} {
  lassign $window x_low y_low x_high y_high
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    set width [expr {min([$cell xMax], $x_high) - max([$cell xMin], $x_low)}]
    set height [expr {min([$cell yMax], $y_high) - max([$cell yMin], $y_low)}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  return [list [expr {$used / $area}] $used $area]
}

# Remove fill and note every cell's master, place and status
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
eco_say "[dict size $before] cells in the base after fill removal"

# Time the base on the global route that its database holds
global_route -start_incremental
estimate_parasitics -global_routing
eco_slack "base at global route"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set base_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]
report_checks -path_delay max -to $base_worst -digits 1 -fields {fanout cap}

# Open the resynthesized B0 netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(ECO_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]

# Find the registers that the patch adds and removes
# A register keeps its RTL name in both netlists, but the suffix of its inferred cell type can
# differ, so names are compared without it. The patch changes the arbiter alone, so registers
# elsewhere that differ are only listed: they come from RTL changes between the base's build and
# this RTL, or from dead flops that the base's floorplan stage removed.
proc eco_register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}
set base_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set base_registers [eco_register_name [$inst getName]] $inst
  }
}
set synth_registers {}
foreach inst [$synth_block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set synth_registers [eco_register_name [$inst getName]] $inst
  }
}
set arbiter_prefix "scheduler.arbiter."
set added_registers {}
set removed_registers {}
set other_added {}
set other_removed {}
dict for {name inst} $synth_registers {
  if {![dict exists $base_registers $name]} {
    if {[string match $arbiter_prefix* $name]} {
      lappend added_registers $inst
    } else {
      lappend other_added $name
    }
  }
}
dict for {name inst} $base_registers {
  if {![dict exists $synth_registers $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match $arbiter_prefix* $name]} {
      lappend removed_registers $inst
    } else {
      lappend other_removed $name
    }
  }
}
set added_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added_registers]
eco_say "registers added: [lmap inst $added_registers {$inst getName}]"
eco_say "registers removed: [lmap inst $removed_registers {$inst getName}]"
eco_say "outside the arbiter, [llength $other_added] registers of the B0 netlist are not in the base\
  and [llength $other_removed] of the base are not in the B0 netlist (not changed by this ECO)"
foreach name [lrange $other_added 0 19] {
  eco_say "  B0 only: $name"
}
foreach name [lrange $other_removed 0 19] {
  eco_say "  base only: $name"
}
if {[llength $added_registers] != 4 || [llength $removed_registers] != 1} {
  utl::error FLW 901 "ECO 2 expects the arbiter's one state flop replaced by a 4-bit counter."
}
set old_flop [lindex $removed_registers 0]

# Find the count of eight in the B0 netlist
# In B0 the grants read recovery_due where A0 read the inverse of last_recovery, so the old
# flop's QN loads take recovery_due, and the grant logic of A0 stays. The net is found by
# evaluating the gates that read the counter alone over all 16 counts.
set truth {}
foreach inst $added_registers {
  if {![regexp {recovery_wait\\?\[(\d)\\?\]} [$inst getName] -> bit]} {
    utl::error FLW 910 "[$inst getName] is not a bit of recovery_wait."
  }
  set mask 0
  for {set count 0} {$count < 16} {incr count} {
    if {!(($count >> $bit) & 1)} {
      set mask [expr {$mask | (1 << $count)}]
    }
  }
  dict set truth [[$inst findITerm QN] getNet] $mask
}
set changed 1
while {$changed} {
  set changed 0
  dict for {net mask} $truth {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set values {}
      set known 1
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        } elseif {[$pin isInputSignal]} {
          if {![dict exists $truth [$pin getNet]]} {
            set known 0
          } else {
            dict set values [[$pin getMTerm] getName] [dict get $truth [$pin getNet]]
          }
        }
      }
      if {!$known || $output eq "NULL" || [dict exists $truth [$output getNet]]} {
        continue
      }
      set port [lindex [get_lib_pins [$master getName]/[[$output getMTerm] getName]] 0]
      set function [$port function]
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]} text
      set text [string map {* & + | ! ~} $text]
      dict set truth [$output getNet] [expr "([subst $text]) & 0xFFFF"]
      set changed 1
    }
  }
}
set due_net NULL
dict for {net mask} $truth {
  if {$mask == (1 << 8)} {
    set due_net $net
  }
}
if {$due_net eq "NULL"} {
  utl::error FLW 902 "No net of the B0 netlist is the counter's count of eight."
}
eco_say "recovery_due is B0 net [$due_net getName]"

# Collect the fan-in cones of the new registers and of recovery_due
# A cone ends at a register, a port, the slice or a memory, all of which the base holds by name.
set cone {}
set boundary {}
set open [lmap inst $added_registers {[$inst findITerm D] getNet}]
lappend open $due_net
set seen {}
while {[llength $open] > 0} {
  set open [lassign $open net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {[llength [$net getBTerms]] > 0} {
    dict set boundary $net [list port [[lindex [$net getBTerms] 0] getName]]
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 903 "B0 net [$net getName] in the cone has no driver."
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set boundary $net [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend open [$iterm getNet]
    }
  }
}
eco_say "[dict size $cone] gates in the cones, [dict size $boundary] boundary nets"

# Map the boundary nets to the base's nets
# The last new register's QN keeps the old flop's QN net, whose scan load stays on it.
set net_map {}
set new_flop_names [lmap inst $added_registers {$inst getName}]
dict for {net entry} $boundary {
  lassign $entry kind name pin
  if {$kind eq "port"} {
    set base_net [[$block findBTerm $name] getNet]
  } elseif {[lsearch -exact $new_flop_names $name] >= 0} {
    continue
  } else {
    set base_inst [$block findInst $name]
    if {$base_inst eq "NULL" && [dict exists $base_registers [eco_register_name $name]]} {
      set base_inst [dict get $base_registers [eco_register_name $name]]
    }
    if {$base_inst eq "NULL" || [$base_inst findITerm $pin] eq "NULL"} {
      utl::error FLW 904 "The base has no $name/$pin for B0 net [$net getName]."
    }
    set base_net [[$base_inst findITerm $pin] getNet]
  }
  if {$base_net eq "NULL"} {
    utl::error FLW 905 "The base's $name $pin is not connected."
  }
  dict set net_map $net $base_net
}

# Split the old flop's QN loads into the scan path and the function
# A load on the scan path may be a buffer or hold delay cell ahead of the next scan input.
proc eco_scan_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
                || ([$inst isBlock] && [string match scan_in* $pin])}]
}
proc eco_load_kind {iterm} {
  if {[eco_scan_sink $iterm]} {
    return scan
  }
  set inst [$iterm getInst]
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  if {[[$inst getMaster] isSequential] || [$inst isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1
      || [[lindex $outputs 0] getNet] eq "NULL"} {
    return function
  }
  set kinds {}
  foreach load [[[lindex $outputs 0] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      dict set kinds [eco_load_kind $load] 1
    }
  }
  if {[dict size $kinds] != 1} {
    return mixed
  }
  return [lindex [dict keys $kinds] 0]
}
set old_clock [[$old_flop findITerm CLK] getNet]
set old_enable [[$old_flop findITerm SE] getNet]
set old_scan_in [[$old_flop findITerm SI] getNet]
set old_output [[$old_flop findITerm QN] getNet]
set old_data [[$old_flop findITerm D] getNet]
set old_place [$old_flop getLocation]
set scan_loads {}
set function_loads {}
foreach iterm [$old_output getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  switch [eco_load_kind $iterm] {
    scan { lappend scan_loads $iterm }
    function { lappend function_loads $iterm }
    default {
      utl::error FLW 911 "[[$iterm getInst] getName] carries both the scan path and the function of [$old_flop getName]."
    }
  }
}
if {[llength [$old_output getBTerms]] > 0 || [llength $scan_loads] != 1} {
  utl::error FLW 906 "[$old_flop getName] drives [llength $scan_loads] scan inputs and [llength [$old_output getBTerms]] ports."
}
eco_say "[$old_flop getName]: clock net [$old_clock getName], scan enable [$old_enable getName], [llength $function_loads] functional loads"

# Time the paths from the old flop, which recovery_due takes over
report_checks -path_delay max -through [get_nets [$old_output getName]] -digits 1 -fields {fanout cap}
report_checks -path_delay max -through [get_nets [$old_output getName]] -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1

# Find where the new cells go, and measure the density there
set region [$block findRegion stream_arbiter]
if {$region ne "NULL"} {
  set box [lindex [$region getBoundaries] 0]
  set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  eco_say "new cells go to region stream_arbiter"
} else {
  # Use the plan's 12 um square around the old flop for the density
  set target $old_place
  set half [expr {6 * $dbu}]
  lassign $target x y
  set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  eco_say "no region stream_arbiter: new cells go beside the old flop"
}
lassign $window x_low y_low x_high y_high
eco_say [format "density window x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
  [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]

lassign [eco_density $block $window] density used area
eco_say [format "density before: %.1f%% (%.2f of %.2f um^2)" \
  [expr {100 * $density}] [expr {$used / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]

# Reuse the base's gates that compute a cone gate from the same nets
# A base gate with the same Liberty function on the same nets, pin for pin, stands for the cone's
# gate, so the patch reads the base's own signal wherever the base has one. A buffer of the cone
# is dropped and its loads read its input, whose nearest buffered copy is chosen later.
proc eco_gate_function {master} {
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {[llength $outputs] != 1 || [catch {lindex [get_lib_pins [$master getName]/[lindex $outputs 0]] 0} port]
      || $port eq ""} {
    return ""
  }
  return [list [lindex $outputs 0] [$port function]]
}
set reused 0
set dropped 0
set changed 1
while {$changed} {
  set changed 0
  dict for {synth_inst -} $cone {
    set output NULL
    set inputs {}
    set mapped 1
    foreach iterm [$synth_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output $net
      } elseif {[dict exists $net_map $net]} {
        dict set inputs [[$iterm getMTerm] getName] [dict get $net_map $net]
      } else {
        set mapped 0
      }
    }
    if {!$mapped || $output eq "NULL" || [dict exists $net_map $output] || [dict size $inputs] == 0} {
      continue
    }
    set function [eco_gate_function [$synth_inst getMaster]]
    if {$function eq ""} {
      continue
    }
    if {[lindex $function 1] eq [lindex [dict keys $inputs] 0] && [dict size $inputs] == 1} {
      dict set net_map $output [lindex [dict values $inputs] 0]
      incr dropped
      set changed 1
      continue
    }
    foreach load [[lindex [dict values $inputs] 0] getITerms] {
      set candidate [$load getInst]
      set master [$candidate getMaster]
      if {[$load isOutputSignal] || [$master isSequential] || [$master isBlock]
          || [eco_gate_function $master] ne $function} {
        continue
      }
      set same 1
      dict for {pin base_net} $inputs {
        set pin_iterm [$candidate findITerm $pin]
        if {$pin_iterm eq "NULL" || [$pin_iterm getNet] ne $base_net} {
          set same 0
        }
      }
      set found [[$candidate findITerm [lindex $function 0]] getNet]
      if {!$same || $found eq "NULL"} {
        continue
      }
      dict set net_map $output $found
      incr reused
      set changed 1
      eco_say "B0 gate [$synth_inst getName] ([[$synth_inst getMaster] getName]) is the base's [$candidate getName] ([$master getName])"
      break
    }
  }
}

# Keep the gates that are still to be copied
set needed {}
set open [lmap inst $added_registers {[$inst findITerm D] getNet}]
lappend open $due_net
set seen {}
while {[llength $open] > 0} {
  set open [lassign $open net]
  if {[dict exists $seen $net] || [dict exists $net_map $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $cone $inst]} {
      dict set needed $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend open [$input getNet]
        }
      }
    }
  }
}
eco_say "$reused cone gates found in the base, $dropped buffers dropped, [dict size $needed] to copy"

# Create the new nets and cells
set created {}
set tap_cells {}
set touched {}
set serial 0
proc eco_base_net {synth_net} {
  upvar net_map net_map block block serial serial
  if {![dict exists $net_map $synth_net]} {
    dict set net_map $synth_net [odb::dbNet_create $block "eco2_net_[incr serial]"]
  }
  return [dict get $net_map $synth_net]
}

# Make each new register the scan twin of its B0 flop
set last_flop [lindex $added_registers end]
dict set net_map [[$last_flop findITerm QN] getNet] $old_output
foreach synth_flop $added_registers {
  set synth_master [[$synth_flop getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $synth_master -> drive flavor]} {
    utl::error FLW 907 "No scan twin for [$synth_flop getName] ($synth_master)."
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}] [$synth_flop getName]]
  foreach pin {D QN} {
    [$flop findITerm $pin] connect [eco_base_net [[$synth_flop findITerm $pin] getNet]]
  }
  [$flop findITerm CLK] connect $old_clock
  [$flop findITerm SE] connect $old_enable
  lappend created $flop
}

# Copy the gates
dict for {synth_inst -} $needed {
  set master [$db findMaster [[$synth_inst getMaster] getName]]
  if {$master eq "NULL"} {
    utl::error FLW 908 "The base has no master [[$synth_inst getMaster] getName]."
  }
  set inst [odb::dbInst_create $block $master "eco2_[incr serial]"]
  foreach iterm [$synth_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$inst findITerm [[$iterm getMTerm] getName]] connect [eco_base_net $net]
    }
  }
  lappend created $inst
}

# Hand the old flop's functional loads to recovery_due
set due [eco_base_net $due_net]
foreach iterm $function_loads {
  $iterm disconnect
  $iterm connect $due
}

# Splice the new flops into the old flop's place in its chain
set chain_net $old_scan_in
foreach name $new_flop_names {
  set flop [$block findInst $name]
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}

# Remove the old flop and sweep the gates that fed it alone
set removed [list [$old_flop getName]]
lappend touched {*}[lmap net [list $old_clock $old_enable $old_scan_in $old_output $old_data] {$net getName}]
odb::dbInst_destroy $old_flop
set open [list $old_data]
while {[llength $open] > 0} {
  set open [lassign $open net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend open $input
      lappend touched [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
eco_say "removed [llength $removed] cells: $removed"

# List the base nets that the new cells read, with the new cells' pins on each
proc eco_read_nets {block created} {
  set read {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {[llength [$net getBTerms]] > 0 || ($driver ne "" && [lsearch -exact $created $driver] < 0)} {
        dict lappend read $net $iterm
      }
    }
  }
  return $read
}

proc eco_source {net created} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $created [$iterm getInst]] < 0} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Read each base signal where its buffer tree comes nearest the arbiter
# The tree is searched from its root, above any buffer or delay cell, and down through buffers
# alone, since a hold delay cell's output comes late.
proc eco_identity {inst} {
  set function [eco_gate_function [$inst getMaster]]
  return [expr {[llength $function] == 2 && [lindex $function 1] eq "A" && [$inst findITerm A] ne "NULL"}]
}
dict for {net loads} [eco_read_nets $block $created] {
  set root $net
  while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $created $driver] >= 0 || ![eco_identity $driver]
        || [[$driver findITerm A] getNet] eq "NULL"} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  set best $root
  set best_distance [eco_distance [eco_source $root $created] $target]
  set open [list $root]
  while {[llength $open] > 0} {
    set open [lassign $open current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [lsearch -exact $created $inst] >= 0
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      lappend open $next
      set distance [eco_distance [$inst getLocation] $target]
      if {$distance < $best_distance} {
        set best $next
        set best_distance $distance
      }
    }
  }
  if {$best ne $net} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $best
    }
    lappend touched [$net getName] [$best getName]
    eco_say [format "%s read on its buffered copy %s, %.1f um from the arbiter" [$net getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}

# Buffer each far base net beside its driver
# Hung directly on a far register's output, the wire to the arbiter slowed every existing path from
# that register (fmt_skid count to the scheduler's queue, -222 ps at SS with placement estimates),
# so each such net gets a buffer at its driver that carries the new wire alone.
set tap_distance [expr {$::env(ECO_TAP_DISTANCE_UM) * $dbu}]
dict for {base_net loads} [eco_read_nets $block $created] {
  set source [eco_source $base_net $created]
  set distance [eco_distance $source $target]
  if {$distance <= $tap_distance} {
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_CELL)] "eco2_tap_[incr serial]"]
  set tap_net [odb::dbNet_create $block "eco2_net_[incr serial]"]
  [$tap findITerm A] connect $base_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}$source
  $tap setPlacementStatus PLACED
  lappend created $tap
  lappend tap_cells $tap
  lappend touched [$base_net getName]
  # Repeat the wire every ECO_TAP_REPEAT_UM on the line to the arbiter: one BUFx4 over 221 um put
  # 366 ps of slew on eco2_58/A at SS, over the 320 ps limit, on build u (R19)
  set stages [expr {int($distance / ($::env(ECO_TAP_REPEAT_UM) * double($dbu)))}]
  lassign $source source_x source_y
  lassign $target target_x target_y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set repeater [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_CELL)] "eco2_tap_[incr serial]"]
    set repeater_net [odb::dbNet_create $block "eco2_net_[incr serial]"]
    [$repeater findITerm A] connect $tap_net
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation [expr {int($source_x + ($target_x - $source_x) * $stage / ($stages + 1.0))}] \
      [expr {int($source_y + ($target_y - $source_y) * $stage / ($stages + 1.0))}]
    $repeater setPlacementStatus PLACED
    lappend created $repeater
    lappend tap_cells $repeater
    set tap_net $repeater_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  eco_say [format "buffer %s on %s, %.1f um from the arbiter, for %d loads, %d repeaters" [$tap getName] \
    [$base_net getName] [expr {$distance / double($dbu)}] [llength $loads] $stages]
}

# Legalize the new cells around the locked unchanged ones
foreach inst $created {
  if {[lsearch -exact $tap_cells $inst] < 0} {
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
      [$block findGroup stream_arbiter] addInst $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
lassign [eco_density $block $window] density used area
eco_say [format "density after: %.1f%% (%.2f of %.2f um^2)" \
  [expr {100 * $density}] [expr {$used / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]

# Count the cells added, removed, resized and moved
set added_masters {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict incr added_masters [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $before $name] master place
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$place ne [$inst getLocation]} {
    lappend moved $name
  }
}
set changes [expr {[llength $created] + [llength $moved] + [llength $resized]}]
eco_say "cells added by master: $added_masters"
eco_say "[llength $created] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
eco_say "cells added or moved: $changes, limit 400"
if {[llength $moved] > 0} {
  eco_say "moved: $moved"
}
if {$changes > 400} {
  utl::error FLW 909 "ECO 2 adds or moves $changes cells, over 400."
}
set xs [lmap inst $created {lindex [$inst getLocation] 0}]
set ys [lmap inst $created {lindex [$inst getLocation] 1}]
eco_say [format "new cells placed in x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]

# Report each new flop's clock leaf and scan chain
# A chain is followed back from the flop's scan input, through flops, buffers, inverters and the
# slice's own chains, to its scan_in port.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc eco_chain_of {flop} {
  set net [[$flop findITerm SI] getNet]
  set previous ""
  set steps 0
  while {[incr steps] < 100000} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $previous $steps]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {$previous eq ""} {
      set previous [$inst getName]
    }
    if {[string match SDFH* [$master getName]]} {
      set net [[$inst findITerm SI] getNet]
    } elseif {[$master isBlock]} {
      regsub {^scan_out} [[$driver getMTerm] getName] scan_in pin
      set net [[$inst findITerm $pin] getNet]
    } else {
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  utl::error FLW 912 "The scan chain of [$flop getName] leads to no scan input port."
}
foreach name $new_flop_names {
  set flop [$block findInst $name]
  set clock [[$flop findITerm CLK] getNet]
  set buffer [[eco_driver $clock] getInst]
  set feed [[$buffer findITerm A] getNet]
  set leaf [[eco_driver $feed] getInst]
  lassign [eco_chain_of $flop] port previous steps
  set next {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [eco_load_kind $iterm] eq "scan"} {
      lappend next [[$iterm getInst] getName]
    }
  }
  eco_say "$name: clock net [$clock getName] ([llength [$clock getITerms]] pins) from [$buffer getName]\
    ([[$buffer getMaster] getName]), fed by [$leaf getName] on [$feed getName]"
  eco_say "$name: scan chain from $port, scan input from $previous, scan output to [lsort $next]"
}

# Join the new cells to the supplies
global_connect

# Destroy the wires of every net whose pins changed, so that the detailed route takes them up
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_say "[dict size $rerouted] nets to route again"

# Route the changed nets globally and time the result
global_route -end_incremental
estimate_parasitics -global_routing
eco_slack "B0 at global route"
report_checks -path_delay max -to [get_cells *recovery_wait*] -group_path_count 4 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -to [get_cells *recovery_wait*] -group_path_count 4 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -through [get_nets [$due getName]] -digits 1 -fields {fanout cap}
report_checks -path_delay max -through [get_nets [$due getName]] -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap}
report_checks -path_delay max -to $base_worst -digits 1 -fields {fanout cap}

# Write the [frozen] exceptions for sign-off
# The flops go by their register's name, since the cell names carry escapes and the mapped type.
set frozen_except [lsort -unique [lmap name [concat [lrange $removed 0 0] $new_flop_names] {
  regsub {(\\\[|\$).*$} $name {} register
  string cat $register *
}]]
lappend frozen_except {*}[lrange $removed 1 end]
write_frozen_except $frozen_except $::env(ECO_WORK)/frozen_except.toml flow/eco/eco2_insert.tcl \
  "ECO 2 replaces the arbiter's flop last_recovery by the 4-bit counter recovery_wait on last_recovery's clock net and in its place in the scan chain, and removes the gates and repeaters that fed last_recovery alone"

# Write the B0 database and its netlist
write_db $::env(ECO_OUT_ODB)
write_verilog -remove_cells [find_physical_only_masters] [file rootname $::env(ECO_OUT_ODB)].v
file copy -force $::env(ECO_BASE_SDC) [file rootname $::env(ECO_OUT_ODB)].sdc
