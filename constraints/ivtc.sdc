# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file alone, as mode "flow": functional clocks,
# with scan_en and test_mode left free so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set constraints_dir [file dirname [info script]]
if {[info exists ::env(IVTC_SDC)]} {
  set constraints_dir [file dirname $::env(IVTC_SDC)]
}

# Clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set register_period 40.0
} else {
  set core_period 9.259
  set register_period 20.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Mode settings
if {$mode ne "flow"} {
  source [file join $constraints_dir $mode.sdc]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n reg_rst_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {cur_tdata* cur_tvalid cur_tuser cur_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {prev_tdata* prev_tvalid prev_tuser prev_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ref_tdata* ref_tvalid ref_tuser ref_tlast}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rec_tready dec_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_load 0.010 [get_ports {cur_tready rec_tdata* rec_tvalid rec_tuser rec_tlast dec_data* dec_valid}]
set_load 0.020 [get_ports {prev_tready ref_tready}]
set_load 0.010 [get_ports {reg_ack reg_rdata* scan_out*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers, once the tree is built
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Current field, scaler
set_input_delay {*}$core_side -max 3.7 [get_ports {cur_tdata* cur_tvalid cur_tuser cur_tlast}]
set_input_delay {*}$core_side -min 0.0 [get_ports {cur_tdata* cur_tvalid cur_tuser cur_tlast}]
set_output_delay {*}$core_side -max 3.7 [get_ports cur_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports cur_tready]

# Fields n-1 and n-2, frame-store DMA
set dma_inputs [get_ports {prev_tdata* prev_tvalid prev_tuser prev_tlast ref_tdata* ref_tvalid ref_tuser ref_tlast}]
set_input_delay {*}$core_side -max 4.6 $dma_inputs
set_input_delay {*}$core_side -min 0.0 $dma_inputs
set_output_delay {*}$core_side -max 4.6 [get_ports {prev_tready ref_tready}]
set_output_delay {*}$core_side -min 0.0 [get_ports {prev_tready ref_tready}]

# Records and decisions, deinterlacer
set link_outputs [get_ports {rec_tdata* rec_tvalid rec_tuser rec_tlast dec_data* dec_valid}]
set_input_delay {*}$core_side -max 3.7 [get_ports {rec_tready dec_ready}]
set_input_delay {*}$core_side -min 0.0 [get_ports {rec_tready dec_ready}]
set_output_delay {*}$core_side -max 3.7 $link_outputs
set_output_delay {*}$core_side -min 0.0 $link_outputs

# Register port
set_input_delay {*}$register_side -max 9.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_side -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Resets
# The input delay only anchors the paths. Each reset is asynchronous at its pin and bounded under Crossings.
set_input_delay {*}$core_side 0.0 [get_ports rst_n]
set_input_delay {*}$register_side 0.0 [get_ports reg_rst_n]

# Scan data
# Chains 0 to 7 shift on the core clock and chain 8 on the register clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 4.0 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 4.0 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$register_side -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[8]}]

# Test controls
# The flow leaves scan_en and test_mode free and times them against the core clock. Both are static in every
# sign-off mode, so their bound into the register domain exists only here.
if {$mode eq "flow"} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_side -max 2.0 $test_controls
  set_input_delay {*}$core_side -min 0.0 $test_controls
  # Test controls into the core domain get four core periods (37.0 ns). In func both ports are held at 0 by case
  # analysis, so no such path exists there. They change only in shift, between edges of the 25 MHz shift clock,
  # so each change has a whole shift period of 40 ns (4.3 core periods) to settle at every flop.
  set_multicycle_path -setup 4 -from $test_controls -to [get_clocks clk]
  # Hold stays on the launch edge, as for a single-cycle path, so the flow still repairs hold from these ports
  set_multicycle_path -hold 3 -from $test_controls -to [get_clocks clk]
  # Test controls into the register domain, bounded at one core period
  set_max_delay 9.0 -ignore_clock_latency -from $test_controls -to [get_clocks reg_clk]
  # Test controls into the register domain, no hold check across the clocks
  set_false_path -hold -from $test_controls -to [get_clocks reg_clk]
}

# Crossings
# Every bound below is one core period, and none has a hold check, because the two clocks have no fixed phase.

# Request level from the bridge into the core's synchronizer
set_max_delay 9.0 -ignore_clock_latency -from [get_cells u_register_bridge.req_level*] -to [get_cells u_register_file.u_request_sync.stage1*]
# Request level, no hold check across the clocks
set_false_path -hold -from [get_cells u_register_bridge.req_level*] -to [get_cells u_register_file.u_request_sync.stage1*]

# Acknowledge level from the core into the bridge's synchronizer
set_max_delay 9.0 -ignore_clock_latency -from [get_cells u_register_file.ack_level*] -to [get_cells u_register_bridge.u_ack_sync.stage1*]
# Acknowledge level, no hold check across the clocks
set_false_path -hold -from [get_cells u_register_file.ack_level*] -to [get_cells u_register_bridge.u_ack_sync.stage1*]

# Core reset flag into the bridge's synchronizer, so that the bridge knows when both domains are in reset
set_max_delay 9.0 -ignore_clock_latency -from [get_cells u_rst_core.stage2*] -to [get_cells u_register_bridge.u_core_reset_sync.stage1*]
# Core reset flag, no hold check across the clocks
set_false_path -hold -from [get_cells u_rst_core.stage2*] -to [get_cells u_register_bridge.u_core_reset_sync.stage1*]

# Read data, held by the core from before its acknowledge rises until the next access
set_max_delay 9.0 -ignore_clock_latency -from [get_cells u_register_file.rdata*] -to [get_cells u_register_bridge.reg_rdata*]
# Read data, no hold check across the clocks
set_false_path -hold -from [get_cells u_register_file.rdata*] -to [get_cells u_register_bridge.reg_rdata*]

# Request fields, held by the bridge from before the request level rises until the acknowledge returns
set request_fields [get_cells {u_register_bridge.req_we* u_register_bridge.req_addr* u_register_bridge.req_wdata*}]
set_max_delay 9.0 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# Request fields, no hold check across the clocks
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Reset inputs, asynchronous at the pins and sampled by their own synchronizers
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Reset inputs, no hold check against an asynchronous edge
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
