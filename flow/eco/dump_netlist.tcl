# Database netlist for the cone copy

# Write each master, port and instance with its connections
proc dump_netlist {block file_name} {
  set stream [open $file_name w]
  foreach library [[$block getDataBase] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        set kind block
      } elseif {[$master isSequential]} {
        set kind sequential
      } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set kind logic
      } else {
        set kind physical
      }
      set outputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [$mterm getName]
        }
      }
      puts $stream [join [list master [$master getName] $kind [join $outputs ,]] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $stream [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
  foreach inst [$block getInsts] {
    set fields [list inst [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend fields "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $stream [join $fields \t]
  }
  close $stream
}
