# Memory row

# Collect the memories by master, then tell the parity and LLR memories apart by their
# wrappers' paths.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend memories $inst
  }
}

proc memories_named {memories pattern} {
  set found {}
  foreach inst $memories {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set p_memory [memories_named $memories $::env(SLICE_P_MEMORY)]
set q_memory [memories_named $memories $::env(SLICE_Q_MEMORY)]
set llr_memories [memories_named $memories $::env(SLICE_LLR_MEMORY)]
if {[llength $p_memory] != 1 || [llength $q_memory] != 1 || [llength $llr_memories] < 3
    || [llength $p_memory] + [llength $q_memory] + [llength $llr_memories] != [llength $memories]} {
  utl::error FLW 711 "Memory row: [llength $memories] memories, of which P [llength $p_memory],\
    Q [llength $q_memory] and LLR [llength $llr_memories] match their patterns."
}
utl::info FLW 712 "Memory row: P [$p_memory getName], Q [$q_memory getName],\
  [llength $llr_memories] LLR memories."

# Pair the memories from the east end. The parity pair comes first, nearest the pins, then
# the LLR slots in order. In each pair the west memory is mirrored (MY), so both face a
# shared pin channel. An odd LLR memory stands alone at the west end with its own channel.
set pairs [list [list $p_memory $q_memory]]
for {set i 0} {$i + 1 < [llength $llr_memories]} {incr i 2} {
  lappend pairs [lrange $llr_memories $i [expr {$i + 1}]]
}
if {[llength $llr_memories] % 2} {
  lappend pairs [list [lindex $llr_memories end]]
}

# Lay the pairs out from the west edge of the core, tops against the core's top edge
set core [$block getCoreArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core_left [expr {[$core xMin] * $to_um}]
set core_top [expr {[$core yMax] * $to_um}]
set channel $::env(SLICE_PIN_CHANNEL)
set master [[lindex $memories 0] getMaster]
set width [expr {[$master getWidth] * $to_um}]
set height [expr {[$master getHeight] * $to_um}]

# A bottom edge on the 0.048 um grid puts every memory pin on an M4 track. The core's top
# edge is chosen so that the memories then end less than a row below it.
set bottom [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
set x [expr {ceil($core_left / 0.432) * 0.432}]
set channels {}
foreach pair [lreverse $pairs] {
  set west [lindex $pair 0]
  place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY -exact
  lappend channels [list [expr {$x + $width}] [expr {$x + $width + $channel}]]
  set x [expr {$x + $width + $channel}]
  if {[llength $pair] == 2} {
    place_macro -macro_name [[lindex $pair 1] getName] -location [list $x $bottom] -orientation R0 -exact
    set x [expr {$x + $width}]
  }
}
foreach inst $memories {
  $inst setPlacementStatus FIRM
}
utl::info FLW 713 "Memory row from x [format %.3f $core_left] to [format %.3f $x] um,\
  bottom at y [format %.3f $bottom] um."

# Keep the global placer out of each pin channel. The blockage is soft, so the hold buffers
# that timing repair adds on the memory inputs can still go there.
set memory_top [expr {$bottom + $height}]
foreach span $channels {
  lassign $span left right
  create_blockage -region [list $left $bottom $right $memory_top] -soft
}
