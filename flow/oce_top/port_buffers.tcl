# Port buffers at their pins

# Buffer the scan outputs
# The scan outputs are tied low until the chains are stitched after detailed placement, and the
# stitching moves the chain onto the input of a buffer at the port. Repair buffers only the long
# ones, which left scan_out[0] and scan_out[1] driven by a flop that also feeds logic (R8).
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_out* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_[incr added]"]
  set port_net [odb::dbNet_create $block "port_buffer_net_$added"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}
puts "Buffered $added tied scan outputs"

# Move each port buffer to its pin
# The placer leaves it anywhere along the line to
# the register inside, often beside the register, and the port then sees the whole wire. At the
# pin, the buffer drives a short stub to the port, and repair sizes the long run inside.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Moved $moved port buffers to their pins"
