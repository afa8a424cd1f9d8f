# Port registers of the top

# These are the registers that an input reaches, or that reach an output, through logic alone.
# The clock, reset and test inputs are left out.
proc top_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_clk rst_n scan_en test_mode}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  foreach {direction open} [list forward $forward backward $backward] {
    while {[llength $open] > 0} {
      set open [lassign $open net]
      if {[dict exists $seen $direction,[$net getId]]} {
        continue
      }
      dict set seen $direction,[$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[$master isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" &&
              ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend open $next
          }
        }
      }
    }
  }
  return $registers
}
