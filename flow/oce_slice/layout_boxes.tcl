# Slice outlines for the layout picture

# Write one line for each memory, cell and pin: its kind and its box in um
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(SLICE_BOXES) w]

proc write_box {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] * $::to_um}] \
    [expr {[$box yMin] * $::to_um}] [expr {[$box xMax] * $::to_um}] [expr {[$box yMax] * $::to_um}]]
}

write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind memory
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match SDF* $master] && [regexp {^([a-z_]+)\.} $name -> unit]} {
    set kind $unit
  } elseif {[string match SDF* $master]} {
    set kind command
  } else {
    set kind logic
  }
  write_box $out $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    write_box $out channel [$blockage getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      write_box $out pin [$bpin getBBox]
    }
  }
}
close $out
puts "Wrote the outlines of [llength [$block getInsts]] instances to $::env(SLICE_BOXES)"
