# Coucal-HA functional mode

# Units are those of the ASAP7 Liberty: ps and fF.

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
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
# Functional mode holds scan enable and test mode low. The flow reads this
# file with TEST_PORTS_FREE set and leaves scan enable free, so that the shift
# paths get hold repair as well. Test mode stays low there too: with it free,
# the reset bypass joins rst_n to cl_req_ready through logic, a path that
# exists only in test mode at the shift clock and that no core period meets.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(TEST_PORTS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Mesh stop
set mesh_inputs [get_ports {ms_req_in_valid ms_req_in_flit[*] ms_rsp_in_valid ms_rsp_in_flit[*] ms_*_out_credit}]
set mesh_outputs [get_ports {ms_req_in_credit ms_rsp_in_credit ms_*_out_valid ms_*_out_flit[*]}]
set_input_delay {*}$core -max 410 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max 410 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# Cluster port and slice number
set cluster_inputs [get_ports {cl_req_valid cl_req_data[*] slice_id[*]}]
set_input_delay {*}$core -max 590 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 590 [get_ports cl_req_ready]
set_output_delay {*}$core -min 0 [get_ports cl_req_ready]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports {cfg_in_data[*] cfg_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {cfg_in_data[*] cfg_in_frame}]
set_output_delay {*}$ring -max 4000 [get_ports {cfg_out_data[*] cfg_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {cfg_out_data[*] cfg_out_frame}]

# Scan and test ports
# The scan ports are quiet in this mode and keep the cluster budget, so that
# no scan path is left unconstrained. Chain 8 is in the ring domain. Scan
# enable is static within a mode, so where the flow leaves it free it counts
# from the clock edge.
if {[info exists ::env(TEST_PORTS_FREE)]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
} else {
  set_input_delay {*}$core -max 590 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set_input_delay {*}$core -max 590 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
set_input_delay {*}$core -max 590 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer, so only a bound of one core period is kept from the port,
# after the cluster budget outside, and hold is not checked.
set_input_delay {*}$core -max 590 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 590 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register ring crossing
# Accesses cross by a four-phase request and acknowledge handshake through
# two-stage synchronizers, with address and data held stable in the sending
# domain until the acknowledge returns. The data must settle within one core
# period of the request, which is all the bound asks. Hold is not checked
# across the asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Slice number in the ring node
# The ring node compares frame headers with slice_id, a strap that holds its
# value while the chip runs. Its path into the ring clock is bounded by half
# a ring period in place of the core-period crossing bound above.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {slice_id[*]}] -to [get_clocks ring_clk]
