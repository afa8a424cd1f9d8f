# Pin placement by interface

# Find the spine and the band from the placed slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_left [$die xMin]
set spine_right [$die xMax]
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oce_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  if {[$box yMax] < $centre_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set spine [format "%.3f-%.3f" [expr {$spine_left / double($dbu)}] [expr {$spine_right / double($dbu)}]]
set band [format "%.3f-%.3f" [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]
puts "Spine $spine um, band $band um"

proc top_port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# LDPC decoder on the west edge, at the band
set_io_pin_constraint -region left:$band -pin_names [top_port_names {ldpc_*}]

# Formatter on the east edge, at the band
set_io_pin_constraint -region right:$band -pin_names [top_port_names {fmt_*}]

# Buffer manager, command, status and the crossing's exit at the south end of the spine
set_io_pin_constraint -region bottom:$spine -pin_names [top_port_names {bm_* cmd_* sts_* cross_out}]

# Crossing entry, clocks, reset, mode and scan at the north end of the spine
set_io_pin_constraint -region top:$spine -pin_names [top_port_names {cross_in clk scan_clk rst_n test_mode scan_en scan_in scan_out}]
