# oce_top scan shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}
# Limit the clock tree's transition to 80 ps at SS, which keeps it near 55 ps at the typical corner.
set_max_transition -clock_path 80 [get_clocks scan_clk]

# Mode
# Hold test_mode high so that the root multiplexer passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Park clk low: the multiplexer does not pass it, and nothing else reads it.
set_case_analysis 0 [get_ports clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the status memories, whose only view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Widen it on the slices as well while their abstract is linked by a typical view alone.
if {![info exists ::env(SLICE_VIEWS)] || $::env(SLICE_VIEWS) ne "corners"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */oce_slice]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */oce_slice]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 2000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# LDPC decoder, west edge
set ldpc_inputs [get_ports {ldpc_llr_valid ldpc_llr_data ldpc_llr_slot ldpc_llr_last ldpc_req_valid ldpc_req_slot ldpc_ext_ready}]
set ldpc_outputs [get_ports {ldpc_llr_ready ldpc_req_ready ldpc_ext_valid ldpc_ext_data ldpc_ext_last ldpc_ext_error}]
set_input_delay {*}$outside -max 400 $ldpc_inputs
set_input_delay {*}$outside -min 0 $ldpc_inputs
set_output_delay {*}$outside -max 400 $ldpc_outputs
set_output_delay {*}$outside -min 0 $ldpc_outputs

# Formatter, east edge
set fmt_inputs [get_ports {fmt_wr_valid fmt_wr_data fmt_wr_tag fmt_wr_last fmt_par_ready}]
set fmt_outputs [get_ports {fmt_wr_ready fmt_par_valid fmt_par_data fmt_par_tag fmt_par_last}]
set_input_delay {*}$outside -max 450 $fmt_inputs
set_input_delay {*}$outside -min 0 $fmt_inputs
set_output_delay {*}$outside -max 450 $fmt_outputs
set_output_delay {*}$outside -min 0 $fmt_outputs

# Buffer manager, south edge
set bm_inputs [get_ports {bm_rcv_valid bm_rcv_data bm_rcv_tag bm_rcv_last bm_rbd_ready}]
set bm_outputs [get_ports {bm_rcv_ready bm_rbd_valid bm_rbd_data bm_rbd_tag bm_rbd_last}]
set_input_delay {*}$outside -max 500 $bm_inputs
set_input_delay {*}$outside -min 0 $bm_inputs
set_output_delay {*}$outside -max 500 $bm_outputs
set_output_delay {*}$outside -min 0 $bm_outputs

# Command and status packets, south edge
set packet_inputs [get_ports {cmd_valid cmd_data sts_ready}]
set packet_outputs [get_ports {cmd_ready sts_valid sts_data}]
set_input_delay {*}$outside -max 550 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs
set_output_delay {*}$outside -max 550 $packet_outputs
set_output_delay {*}$outside -min 0 $packet_outputs

# Crossing bus, north to south
set_input_delay {*}$outside -max 450 [get_ports cross_in]
set_input_delay {*}$outside -min 0 [get_ports cross_in]
set_output_delay {*}$outside -max 450 [get_ports cross_out]
set_output_delay {*}$outside -min 0 [get_ports cross_out]

# Reset
# rst_n is asynchronous and reaches only the first stage of the reset synchronizer. It is referred
# to scan_clk only so that its path is checked at all.
set_input_delay {*}$outside 0 [get_ports rst_n]
# Bound the reset's wire to the synchronizer to one functional period, so that reset reaches every
# port within the three cycles that the interface allows.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the reset's hold check, which has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
