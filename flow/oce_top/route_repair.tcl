# Timing repair on the routed top

# Load the routed top with both corners' libraries
source $::env(TOP_VARS)
set ::env(SCRIPTS_DIR) [file join $::env(FLOW_HOME) scripts]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Read the constraints as the tree's repair did
# The scan enable stays free, so that shift paths are repaired as well.
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Extract the routed wires and annotate each corner
proc top_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
top_extract $::env(RESULTS_DIR)/5_4_before_repair.spef
proc top_report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check name} {max setup min hold} {
      puts [format "%s, %s corner: %s worst slack %.1f ps, total negative slack %.1f ps" $label $corner $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
    }
  }
}
top_report_slack "Routed"

# Record every cell, so that only new ones are placed and their nets rerouted
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# Only new cells may move: every placed cell is locked while the new ones are legalized.
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -verbose
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net on a new or resized cell, then route them again
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: $added cells added, $resized resized, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extract again and report the result
top_extract $::env(RESULTS_DIR)/5_4_after_repair.spef
top_report_slack "Repaired"
write_db $::env(RESULTS_DIR)/5_4_repair.odb
