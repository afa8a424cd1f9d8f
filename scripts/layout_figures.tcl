# Layout figures of one level

proc cannot_run {message} {
  puts "layout figures: cannot run: $message"
  exit 2
}

# Load the database
if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  cannot_run "set LAYOUT_ODB to a readable database"
}
if {![info exists ::env(LAYOUT_FIGURES)]} {
  cannot_run "set LAYOUT_FIGURES to the figures file to write"
}
set odb_file $::env(LAYOUT_ODB)
puts "layout figures: reading [file normalize $odb_file] ([clock format [file mtime $odb_file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb_file holds no block"
}
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set limits {
  oce_slice {ratio 1.2 utilization 46 regions {eco1 55}}
  oce_top {ratio 1.5 regions {stream_arbiter 50}}
}
if {![dict exists $limits $design]} {
  cannot_run "design $design is neither oce_slice nor oce_top"
}
set level_limits [dict get $limits $design]
set failed 0
set figures {}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc judge {name ok text} {
  puts "layout figures: $name: $text: [expr {$ok ? "ok" : "FAIL"}]"
  if {!$ok} {
    set ::failed 1
  }
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  cannot_run "empty core area"
}
dict set figures die_width_um [format %.3f $width]
dict set figures die_height_um [format %.3f $height]
dict set figures die_area_um2 [format %.1f [expr {$width * $height}]]
dict set figures core_area_um2 [format %.1f $core_area]
dict set figures outline_ratio [format %.4f $ratio]
set wanted_ratio [dict get $level_limits ratio]
judge outline [expr {[format %.1f $ratio] == $wanted_ratio}] \
  [format "%.3f x %.3f um (%.1f um2), width to height %.4f, wanted %.1f to one decimal" \
    $width $height [expr {$width * $height}] $ratio $wanted_ratio]

# Sort the instances
# Fill and decap are not counted; taps are, since they take sites from the logic.
set logic_cells {}
set tap_area 0.0
set logic_area 0.0
set macro_area 0.0
set macros {}
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isCore]} {
    set logic_area [expr {$logic_area + $area}]
    lappend logic_cells $inst
    if {[string match *_SL $name]} {
      incr slvt
    }
  } else {
    cannot_run "instance [$inst getName] of $name is neither a macro nor a standard cell"
  }
}
if {$unplaced > 0} {
  cannot_run "$unplaced instances are not placed"
}
if {[llength $logic_cells] == 0} {
  cannot_run "no standard cells"
}
puts "layout figures: [llength $logic_cells] standard cells ([format %.1f $logic_area] um2), taps [format %.1f $tap_area] um2,\
  [llength $macros] macros ([format %.1f $macro_area] um2)"

# Measure the utilization
set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
dict set figures cells [llength $logic_cells]
dict set figures cell_area_um2 [format %.1f $logic_area]
dict set figures tap_area_um2 [format %.1f $tap_area]
dict set figures macro_area_um2 [format %.1f $macro_area]
dict set figures utilization_pct [format %.2f $utilization]
if {[dict exists $level_limits utilization]} {
  set wanted [dict get $level_limits utilization]
  judge utilization [expr {round($utilization) == $wanted}] \
    [format "%.2f %% of the core, wanted %d %% rounded" $utilization $wanted]
} else {
  puts [format "layout figures: utilization: %.2f %% of the core, no limit at this level" $utilization]
}

# Measure the Vt mix
set slvt_share [expr {100.0 * $slvt / [llength $logic_cells]}]
dict set figures slvt_cells $slvt
dict set figures slvt_pct [format %.2f $slvt_share]
judge vt_mix [expr {$slvt_share <= 28.0}] [format "%d of %d cells are SLVT, %.2f %%, at most 28 %%" \
  $slvt [llength $logic_cells] $slvt_share]

# Measure the density of each ECO region
# Cells count by the part of their outline inside the region, taps included, fill and decap
# not, against the region's area less any macro in it.
set region_rows {}
dict for {name wanted} [dict get $level_limits regions] {
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    judge "region $name" 0 "no region named $name in the database, wanted below $wanted %"
    lappend region_rows [list $name null $wanted]
    continue
  }
  set free 0.0
  set used 0.0
  foreach box [$region getBoundaries] {
    set free [expr {$free + double([$box getDX]) * [$box getDY]}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
      set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
      if {$dx <= 0 || $dy <= 0} {
        continue
      }
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock]} {
        set free [expr {$free - double($dx) * $dy}]
      } elseif {![$master isFiller] && ![string match FILLER* $master_name]
          && ![string match DECAP* $master_name]} {
        set used [expr {$used + double($dx) * $dy}]
      }
    }
  }
  if {$free <= 0} {
    judge "region $name" 0 "region $name has no free area"
    lappend region_rows [list $name null $wanted]
    continue
  }
  set density [expr {100.0 * $used / $free}]
  lappend region_rows [list $name [format %.2f $density] $wanted]
  judge "region $name" [expr {$density < $wanted}] \
    [format "%.2f %% of %.1f um2 taken by cells, wanted below %s %%" $density [um [um $free]] $wanted]
}

# Measure the plain channels around each slice
# A strip between a slice and the die edge or another slice is a plain channel up to the first
# standard cell in it, so a logic region (the spine or the band) ends the channel where its cells begin.
proc nearest_cell {side low high start} {
  set nearest ""
  foreach inst $::logic_cells {
    set box [$inst getBBox]
    if {$side in {east west}} {
      if {[$box yMax] <= $low || [$box yMin] >= $high} continue
      set gap [expr {$side eq "east" ? [$box xMin] - $start : $start - [$box xMax]}]
    } else {
      if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      set gap [expr {$side eq "north" ? [$box yMin] - $start : $start - [$box yMax]}]
    }
    if {$gap < 0 && $gap > -1 * ($side in {east west} ? [$box getDX] : [$box getDY])} {
      set gap 0
    }
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
    }
  }
  return $nearest
}

set channels {}
if {$design eq "oce_top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "oce_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    cannot_run "[llength $slices] copies of oce_slice, wanted 4"
  }
  set widest 0.0
  foreach slice [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
    set box [$slice getBBox]
    foreach side {north south east west} {
      if {$side in {east west}} {
        set low [$box yMin]
        set high [$box yMax]
        set start [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
        set limit [expr {$side eq "east" ? [$die xMax] - $start : $start - [$die xMin]}]
      } else {
        set low [$box xMin]
        set high [$box xMax]
        set start [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
        set limit [expr {$side eq "north" ? [$die yMax] - $start : $start - [$die yMin]}]
      }
      set facing "die edge"
      foreach other $slices {
        if {$other eq $slice} continue
        set other_box [$other getBBox]
        switch $side {
          east {set overlap [expr {[$other_box yMax] > $low && [$other_box yMin] < $high}]; set gap [expr {[$other_box xMin] - $start}]}
          west {set overlap [expr {[$other_box yMax] > $low && [$other_box yMin] < $high}]; set gap [expr {$start - [$other_box xMax]}]}
          north {set overlap [expr {[$other_box xMax] > $low && [$other_box xMin] < $high}]; set gap [expr {[$other_box yMin] - $start}]}
          south {set overlap [expr {[$other_box xMax] > $low && [$other_box xMin] < $high}]; set gap [expr {$start - [$other_box yMax]}]}
        }
        if {$overlap && $gap >= 0 && $gap < $limit} {
          set limit $gap
          set facing [$other getName]
        }
      }
      set cell_gap [nearest_cell $side $low $high $start]
      if {$cell_gap ne "" && $cell_gap < $limit} {
        set width_um [um $cell_gap]
        set facing "logic"
      } else {
        set width_um [um $limit]
      }
      set widest [expr {max($widest, $width_um)}]
      lappend channels [list [$slice getName] $side $facing [format %.3f $width_um]]
      judge "channel [$slice getName] $side" [expr {$width_um <= 10.0}] \
        [format "%.3f um to the %s, at most 10 um" $width_um $facing]
    }
  }
  dict set figures widest_channel_um [format %.3f $widest]
}

# Write the figures
file mkdir [file dirname $::env(LAYOUT_FIGURES)]
set stream [open $::env(LAYOUT_FIGURES) w]
puts $stream "\{"
puts $stream "  \"design\": \"$design\","
puts $stream "  \"database\": \"[file normalize $odb_file]\","
dict for {name value} $figures {
  puts $stream "  \"$name\": $value,"
}
set rows [lmap channel $channels {
  lassign $channel slice side facing width
  format {{"slice": "%s", "side": "%s", "facing": "%s", "width_um": %s}} $slice $side $facing $width
}]
puts $stream "  \"channels\": \[[join $rows {, }]\],"
set rows [lmap row $region_rows {
  lassign $row name density wanted
  format {{"region": "%s", "density_pct": %s, "below_pct": %s}} $name $density $wanted
}]
puts $stream "  \"regions\": \[[join $rows {, }]\],"
puts $stream "  \"verdict\": \"[expr {$failed ? "FAIL" : "PASS"}]\""
puts $stream "\}"
close $stream
puts "layout figures: wrote [file normalize $::env(LAYOUT_FIGURES)]"
puts "layout figures $design: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
