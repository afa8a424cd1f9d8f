# Scan flop replacement

# Swap each plain flop for the scan flop of its drive and flavor. The scan enable joins the
# scan_en port, and the scan input loops back to the flop's own output until the chains are
# stitched, so that no input floats and no tie cells are added.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 701 "No scan flop for $master_name."
  }

  # Note the flop's name and nets, then rebuild it from the scan master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    utl::warn FLW 702 "[$inst getName] ([$master getName]) is not a scan flop."
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 703 "$plain sequential cells have no scan replacement."
}
utl::info FLW 704 "Replaced $swapped flops with scan flops."
