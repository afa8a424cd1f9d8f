# oce_top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine between the slices' pin edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set spine_left $core_left
set spine_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oce_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $die_middle} {
    set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
  }
}

# Centre the core's M7 pairs in the spine
# Rails in the rows beside a slice are fed from one side only, and the crossing's stages load them
# heavily at the north and south edges, so the outer pairs stand 2 um from the pin edges, which
# keeps their stacks (M3 to M6) out of the pin access. An odd count puts one pair on the spine's
# centre line, in the status memories' pin channel, whose rails have no other feed.
set rail_strap_width 0.544
set rail_strap_spacing 0.8
set rail_strap_limit 10.8
set pin_clearance 2.0
set pair_width [expr {2 * $rail_strap_width + $rail_strap_spacing}]
set spine_span [expr {$spine_right - $spine_left - $pair_width - 2 * $pin_clearance}]
set pair_gaps [expr {2 * int(ceil($spine_span / $rail_strap_limit / 2.0))}]
set rail_strap_pitch [expr {$spine_span / $pair_gaps}]
set first_strap [expr {$spine_left + $pin_clearance + $rail_strap_width / 2.0}]
set rail_strap_offset [expr {fmod($first_strap - $core_left, $rail_strap_pitch)}]

# Core grid
# The top's own cells draw from M1 and M2 rails, tied straight up to M7 straps. M8 and M9 carry
# the supply from the bumps, whose pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset $rail_strap_offset

# Spread the slices' current on M8 and M9
# Sign-off draws each slice's current along its centre line, which lies up to 25 um from the
# nearest bump of a net, so the pairs stand as close as their 2 um spacing allows. Neither layer
# carries signals.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# Space the cuts of every stack that ends on M7: pdngen's own via arrays there break the kit's
# V6 spacing rule (45 nm), and its M8 to M9 arrays break the wire rules.
# Keep the rail stacks two cuts wide. As wide as the strap, their M3 pads closed about 14 M3
# tracks under each strap every 0.54 um, and the router's last shorts sat on them wherever the pin
# access was dense (R14). The stack's M5 to M6 cut is single in any case, so its resistance
# hardly changes.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grids
# The slices bring VDD and VSS up on M6, which runs east to west like M8, so M7 straps join them.
# Each net's straps stand every 20 um, symmetric about the slice's centre, VDD on the centre line
# and VSS halfway between: every orientation then lands alike, on the points that the slice's
# own analysis feeds. Two more VSS straps stand beside the centre VDD strap.
set half_width [expr {[[[ord::get_db] findMaster oce_slice] getWidth] / double($dbu) / 2.0}]
set strap_width 0.544
set strap_pitch 20.0
set edge_clearance 2.0
set reach [expr {$half_width - $edge_clearance - $strap_width / 2.0}]
set power_count [expr {2 * int(floor($reach / $strap_pitch)) + 1}]
set ground_count [expr {2 * int(floor(($reach - $strap_pitch / 2.0) / $strap_pitch)) + 2}]
set power_offset [expr {$half_width - ($power_count - 1) / 2.0 * $strap_pitch}]
set ground_offset [expr {$half_width - ($ground_count - 1) / 2.0 * $strap_pitch}]

define_pdn_grid -macro -cells oce_slice -name slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -nets VDD -width $strap_width -pitch $strap_pitch \
  -offset $power_offset -number_of_straps $power_count
add_pdn_stripe -grid slice -layer M7 -nets VSS -width $strap_width -pitch $strap_pitch \
  -offset $ground_offset -number_of_straps $ground_count

# Flank the centre VDD strap with VSS
# The top's analysis draws the current of each M6 pin at the pin's middle, on the slice's centre
# line. Without a VSS landing there, that current ran 10 um along M6 each way.
set flank_pitch [expr {2 * ($strap_width + 0.8)}]
add_pdn_stripe -grid slice -layer M7 -nets VSS -width $strap_width -pitch $flank_pitch \
  -offset [expr {$half_width - $flank_pitch / 2.0}] -number_of_straps 2
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# Memory grid
# The status memories bring their supplies out on M4: M5 and M6 straps over each one lift them
# to the core's M7 straps.
define_pdn_grid -macro -cells fakeram7_128x64 -name memory -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.2 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.2 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch 0.078
