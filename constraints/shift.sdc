# Coucal-HA scan shift mode

# Units are those of the ASAP7 Liberty: ps and fF.

# Clocks
# The tester shifts both domains at 100 MHz, each on its own clock pin.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Test controls
# Shift holds scan enable high, which also opens every clock gate, and test
# mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains
# The chip carries the scan ports over the top level to its test pads, so
# each side gets 30% of the shift cycle and the slice keeps the rest.
set_input_delay {*}$core -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Functional ports
# They keep their functional budgets, which the shift period covers many
# times over, so that no port is left unconstrained.
set core_inputs [get_ports {ms_req_in_valid ms_req_in_flit[*] ms_rsp_in_valid ms_rsp_in_flit[*] ms_*_out_credit cl_req_valid cl_req_data[*] slice_id[*] scan_en test_mode}]
set core_outputs [get_ports {ms_req_in_credit ms_rsp_in_credit ms_*_out_valid ms_*_out_flit[*] cl_req_ready}]
set_input_delay {*}$core -max 590 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 590 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 [get_ports {cfg_in_data[*] cfg_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {cfg_in_data[*] cfg_in_frame}]
set_output_delay {*}$ring -max 4000 [get_ports {cfg_out_data[*] cfg_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {cfg_out_data[*] cfg_out_frame}]

# Asynchronous resets
# The tester holds both resets inactive while it shifts. With the
# synchronizers bypassed they reach the synchronous resets of every flop and
# some outputs through the reset fan-out, so they are bounded by the shift
# period, after the cluster budget outside, and hold is not checked. A bound
# of one core period, as in functional mode, is missed by up to 0.9 ns there
# (run 012) and guards nothing that shift mode does.
set_input_delay {*}$core -max 590 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 590 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register ring crossing
# No chain crosses between the domains. The functional crossing keeps its
# bound of one core period, and hold is not checked across the clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Slice number in the ring node
# The strap holds its value while the chip runs, so its path into the ring
# clock is bounded by half a ring period, as in functional mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {slice_id[*]}] -to [get_clocks ring_clk]
