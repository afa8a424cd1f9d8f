# Vt twin check on twins that differ

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
source flow/oce_top/vt_twin.tcl

set db [ord::get_db]
set master [$db findMaster BUFx4f_ASAP7_75t_R]
set twin [$db findMaster BUFx4f_ASAP7_75t_L]

# Check that the kit's own pair passes first
if {[vt_twin $master L] ne $twin} {
  puts "vt twin case: the kit's own pair was refused"
  exit 2
}
puts "vt twin case: BUFx4f_ASAP7_75t_R and its LVT twin pass as read from the kit"

# Make the twin differ as the case asks, in memory only
switch $::env(VT_TWIN_CASE) {
  outline {
    $twin setWidth [expr {[$twin getWidth] + 54}]
    puts "vt twin case: BUFx4f_ASAP7_75t_L widened by one site"
  }
  pin {
    set mpin [lindex [[$twin findMTerm A] getMPins] 0]
    odb::dbBox_create $mpin [[$db getTech] findLayer M1] 0 0 18 18
    puts "vt twin case: a shape added to pin A of BUFx4f_ASAP7_75t_L"
  }
  default {
    puts "vt twin case: unknown case $::env(VT_TWIN_CASE)"
    exit 2
  }
}

# The check must stop here
vt_twin $master L
puts "vt twin case: the differing twin was accepted"
exit 0
