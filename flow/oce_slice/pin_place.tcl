# Signal pins

# Stack the interfaces down the east edge in the order of the data flow: the parity port
# and the solver output beside the parity memories, then clock, reset and scan enable, then
# LLR writes, pass beats and the extrinsic output, and the scan ports at the south end.
set groups {
  slice_pp_*
  slice_out_*
  {clk rst_n scan_en}
  slice_llr_*
  slice_pass_*
  slice_ext_*
  {scan_in* scan_out*}
}

# Give each group its pins' pitch along the edge, and share what is left out as gaps
set block [ord::get_db_block]
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set edge_bottom [expr {[$die yMin] * $to_um + $::env(SLICE_PIN_CORNER)}]
set edge_top [expr {[$die yMax] * $to_um - $::env(SLICE_PIN_CORNER)}]
set pitch $::env(SLICE_PIN_PITCH)

set total 0
foreach pattern $groups {
  incr total [llength [get_ports $pattern]]
}
set gap [expr {($edge_top - $edge_bottom - $pitch * $total) / ([llength $groups] - 1)}]
if {$gap < $pitch} {
  utl::error FLW 720 "$total pins at $pitch um do not fit on the east edge."
}

# Constrain each group to its stretch, its pins in name order from south to north
set top $edge_top
foreach pattern $groups {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  set names [lsort -dictionary $names]
  set bottom [expr {$top - $pitch * [llength $names]}]
  set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $bottom $top] -group -order
  utl::info FLW 721 [format "Pins %-22s %3d on the east edge, y %.2f to %.2f um" \
    [join $pattern] [llength $names] $bottom $top]
  set top [expr {$bottom - $gap}]
}
