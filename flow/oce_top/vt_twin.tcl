# The twin of a cell at another Vt, for swaps on a routed database
# A cell and its twin of another Vt must have the same outline and pin shapes, so that a swap keeps
# every wire; each twin is checked, and a difference stops the stage.

proc vt_twin {master vt} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster $stem$vt]
  if {$twin eq "NULL" || $twin eq $master} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 940 "[$twin getName] differs in outline from $name."
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      utl::error FLW 941 "[$twin getName] has no pin [$mterm getName]."
    }
    if {[lsort [vt_pin_shapes $mterm]] ne [lsort [vt_pin_shapes $other]]} {
      utl::error FLW 942 "[$twin getName] differs from $name in the shapes of pin [$mterm getName]."
    }
  }
  return $twin
}

proc vt_pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
