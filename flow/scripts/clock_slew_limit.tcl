# Clock-path transition limit

# Return the clock-path transition limit that the loaded constraints set on a clock, in the
# library's time unit, or an error where none is set. OpenSTA has no command that reads it back,
# so the constraints are written out and the limit is read from their set_max_transition line.
proc clock_slew_limit {clock folder} {
  set written [file join $folder clock_slew_limit.sdc]
  write_sdc -no_timestamp $written
  set stream [open $written]
  set text [read $stream]
  close $stream
  file delete $written
  set limit ""
  foreach line [split $text \n] {
    if {![regexp {^set_max_transition\s+-clock_path\s+(.*)$} $line -> arguments]} {
      continue
    }
    if {![regexp {^([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]$} [string trim $arguments] -> value names]
        || ![string is double -strict $value]} {
      error "Unparsed clock-path transition limit: $line"
    }
    if {[lsearch -exact $names $clock] >= 0} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    error "The constraints set no clock-path transition limit on $clock."
  }
  return $limit
}
