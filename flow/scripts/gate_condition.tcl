# Sequential libraries without the clock gates' condition

# Point a corner's library list at copies of its sequential libraries without the ICG arc's
# condition. OpenSTA passes no clock through an ICG arc whose 'when' condition is decided by case
# analysis, which leaves the registers behind such a gate untimed. Sign-off reads copies without it.
proc drop_gate_condition {key folder} {
  set libraries {}
  foreach library $::env($key) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set stream [open $library]
      set text [read $stream]
      close $stream
      if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
        error "No clock gate condition found in $library"
      }
      set library $folder/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
    lappend libraries $library
  }
  set ::env($key) $libraries
}
