# ECO 1: offset min-sum on the routed slice

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir dump_netlist.tcl]
source [file join $eco_dir eco_steps.tcl]

# Load the flow's settings, both corners and the start database
foreach name {ECO_VARS ECO_START ECO_BASE_SYNTH ECO_SYNTH ECO_RESULTS ECO_WORK ECO_REGION} {
  if {![info exists ::env($name)]} {
    utl::error FLW 900 "Set $name."
  }
}
source $::env(ECO_VARS)
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
set start $::env(ECO_START)
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_WORK) $::env(ECO_RESULTS)

# Measure stage 7 before the change
utl::info FLW 901 [format "Before the change: stage 7 setup %.1f ps at SS, setup %.1f ps at SS, hold %.1f ps at FF (extracted)." \
  [stage7_setup] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Find the ECO 1 region and measure it
set region [$block findRegion $::env(ECO_REGION)]
if {$region eq "NULL"} {
  utl::error FLW 906 "No region named $::env(ECO_REGION) in the start database."
}
set group [$block findGroup $::env(ECO_REGION)]
if {$group eq "NULL"} {
  utl::error FLW 904 "Region $::env(ECO_REGION) has no group of its name."
}
set region_boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
report_region_density $block $region_boxes "ECO 1 region before the change"

# Record the start placement
set start_place [record_placement $block]

# Take out the filler cells
remove_fillers
global_route -start_incremental

# Build the patch from the base and B0 netlists
dump_netlist $block $::env(ECO_WORK)/start_netlist.txt
exec python3 [file join $eco_dir netlist_cones.py] \
  --base $::env(ECO_BASE_SYNTH) --changed $::env(ECO_SYNTH) \
  --start $::env(ECO_WORK)/start_netlist.txt --liberty {*}$::env(TYPICAL_LIB_FILES) \
  --prefix eco1 --patch $::env(ECO_WORK)/patch.txt >@ stdout 2>@ stderr

# Apply it and sweep the gates that drive nothing
lassign [apply_patch $block $::env(ECO_WORK)/patch.txt] new_cells old_nets
set removed [sweep_dead_logic $block $old_nets]
utl::info FLW 903 "Added [llength $new_cells] cells, removed [llength $removed] that drove nothing."

# Put the new cells in the region's group
foreach inst $new_cells {
  $group addInst $inst
}
utl::info FLW 905 "The [llength $new_cells] new cells join the group of region $::env(ECO_REGION)."

# Place the new cells with every start cell locked
seed_placement $block $new_cells
place_locked $block $new_cells
check_inside $new_cells $region_boxes $::env(ECO_REGION)

# Route the changed nets
set changed_nets [touched_nets $new_cells $old_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Repair timing where the change broke it
# The start's extracted parasitics stay on every net: the global router holds routes only for
# the changed nets, and placement estimates would misjudge the routed clock tree. The new nets,
# a few microns long, are timed without wire, and the final report times them extracted.
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
utl::info FLW 921 [format "After placement: setup %.1f ps at SS, hold %.1f ps at FF, stage 7 setup %.1f ps." \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] [stage7_setup]]
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco1_*]
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 0
}
unset_dont_touch [get_cells *]
set repair_cells [new_instances $block $start_place $new_cells]

# Put repair cells that overlap the region into its group
# The detailed placer keeps every cell outside the group out of the region (DPL-0036).
foreach inst $repair_cells {
  if {[overlaps_boxes $inst $region_boxes]} {
    $group addInst $inst
  }
}
if {[llength $repair_cells] > 0} {
  place_locked $block [concat $new_cells $repair_cells]
  check_inside $new_cells $region_boxes $::env(ECO_REGION)
}
global_route -end_incremental
utl::info FLW 907 "Repair added [llength $repair_cells] cells."

# Take the wires off every signal net and keep the guides
# Routed again over the base's wires, the clock nets' wide-spaced wires ended with 85 spacing
# markers against the supply rails that 64 passes did not clear. From the guides alone the
# router reaches zero as in the base's own route.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route in detail and repair antennas
set route_args [list -output_drc $::env(ECO_WORK)/route_drc.rpt -output_maze $::env(ECO_WORK)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
route_detail $route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_detail $route_args
  incr rounds
}
check_antennas -report_file $::env(ECO_WORK)/antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the change against the start
report_change $block $start_place $removed $::env(ECO_WORK)/change.txt
write_frozen_except $removed $::env(ECO_WORK)/frozen_except.toml flow/eco/eco1_slice.tcl \
  "ECO 1 reconnects the [llength $old_nets] magnitude inputs of the stage 7 output registers to the offset logic, and these cells drove nothing else"
report_region_density $block $region_boxes "ECO 1 region after the change"
report_region_density $block [list [cells_box [concat $new_cells [new_instances $block $start_place {}]]]] \
  "new cells' bounding box"

# Write the B0 database for the flow's final report and GDS
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $start/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $start/6_final.sdc $::env(ECO_RESULTS)/5_route.sdc
utl::info FLW 908 "Wrote $::env(ECO_RESULTS)/6_1_fill.odb."
