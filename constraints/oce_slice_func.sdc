# oce_slice functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}
# Limit the clock tree's transition to 80 ps at SS, which keeps it near 55 ps at the typical corner.
set_max_transition -clock_path 80 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Mode
# The layout flow sets SLICE_FLOW_SCAN_FREE and so leaves scan enable free: timing repair then
# sees the shift paths at this clock and repairs their hold too. Sign-off reads this file
# without it, once for each mode.
if {![info exists ::env(SLICE_FLOW_SCAN_FREE)]} {
    # Hold scan enable low: the flops capture their functional inputs, and the clock gates
    # follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every slice port faces the top's spine, where a band register a few tens of microns away
# launches or captures it on the same tree, balanced to the slice's mean arrival. Arrival
# at an input, at SS: band register clock to output 50 ps, one BUFx4 repeater into the pin
# load 35 ps, about 50 um of M4 and M5 20 ps, and 30 ps of band register skew against the
# slice's mean (the port skew limit) make 135 ps. The budget of 200 ps keeps 65 ps for the
# top's detours and buffers. An output needs 20 ps of wire, 35 ps of repeater, 31 ps of band
# register setup and 30 ps of skew, 116 ps, and gets the same 200 ps.
# At FF the fastest band register (SLVT) changes its output 21 ps after the clock, 20 ps with
# the early derate. The slice keeps 6 ps of hold margin at its input registers, because flat
# timing reads hold a few picoseconds worse than the block, so an input is credited 14 ps.
# An output must stay stable for the band register's largest hold time, 4 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Control inputs
set control_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 200 $control_inputs
set_input_delay {*}$outside -min 14 $control_inputs

# Scan ports
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 14 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -4 [get_ports {scan_out[*]}]

# Parity port
set_input_delay {*}$outside -max 200 [get_ports slice_pp_*]
set_input_delay {*}$outside -min 14 [get_ports slice_pp_*]

# LLR writes
set_input_delay {*}$outside -max 200 [get_ports slice_llr_*]
set_input_delay {*}$outside -min 14 [get_ports slice_llr_*]

# Pass beats
set_input_delay {*}$outside -max 200 [get_ports slice_pass_*]
set_input_delay {*}$outside -min 14 [get_ports slice_pass_*]

# Extrinsic output
set_output_delay {*}$outside -max 200 [get_ports slice_ext_*]
set_output_delay {*}$outside -min -4 [get_ports slice_ext_*]

# Emission and rebuilt output
set_output_delay {*}$outside -max 200 [get_ports slice_out_*]
set_output_delay {*}$outside -min -4 [get_ports slice_out_*]
