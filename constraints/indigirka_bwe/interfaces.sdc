# Top level, ports, crossings and variation

# loads
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the hub maps and staging regfiles by 10%, since their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]
set tap_outside [at_mean_arrival tck]
set core_period [get_property [get_clocks core_clk] period]
set register_period [get_property [get_clocks reg_clk] period]
set tap_period [get_property [get_clocks tck] period]

# edge inputs, west
set edge_inputs [get_ports {s0_axis_tdata* s0_axis_tvalid s0_axis_tlast s1_axis_tdata* s1_axis_tvalid s1_axis_tlast}]
set edge_outputs [get_ports {s0_axis_tready s1_axis_tready}]
set_input_delay {*}$core_outside -max 440 $edge_inputs
set_input_delay {*}$core_outside -min 0 $edge_inputs
set_output_delay {*}$core_outside -max 440 $edge_outputs
set_output_delay {*}$core_outside -min 0 $edge_outputs

# output stream, north
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 650 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 650 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# register port, south
set register_budget [expr {0.4 * $register_period}]
set register_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# test access port, south
# TDO leaves a falling-edge register and is taken at the next rising edge,
# so its budget counts from the rising edge like those of TMS and TDI.
set tap_budget [expr {0.4 * $tap_period}]
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# scan, south
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# clock crossings
# Each crossing between the asynchronous clocks is bounded here. Their clock
# group allows paths, so a crossing missing from this list is timed as a
# synchronous path and shows as a violation.

# reset pins
# The reset pins are asynchronous. Each gets the clock of its domain only so
# that the bound below has a start, with no time outside.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_input_delay {*}$tap_outside 0 [get_ports trst_n]
set core_reset_sync [get_pins u_control.u_core_reset.u_sync.stage1_q*/D]
set register_reset_sync [get_pins u_control.u_reg_reset.u_sync.stage1_q*/D]
# Bound core_rst_n to its synchroniser within one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n] -to $core_reset_sync
# Drop the hold check of core_rst_n, since the synchroniser resolves a release near the edge.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
# Bound reg_rst_n to its synchroniser within 1,176 ps, like every other crossing here.
set_max_delay -ignore_clock_latency 1176 -from [get_ports reg_rst_n] -to $register_reset_sync
# Drop the hold check of reg_rst_n, since the synchroniser resolves a release near the edge.
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_sync
# Bound trst_n to the TAP registers' asynchronous pins within half a TCK period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# Drop the removal check of trst_n, since TMS is held high across its release
# and the state that follows equals the reset state.
set_false_path -hold -from [get_ports trst_n]

# register port requests, reg_clk to core_clk
set request_sync [get_pins u_control.u_register_port.u_sync_request.stage1_q*/D]
set command_capture [get_pins {u_control.u_register_port.access_write*/D u_control.u_register_port.access_addr*/D u_control.u_register_port.access_wdata*/D}]
# Bound the request level to its synchroniser within one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to $request_sync
# Drop the hold check of the request level, since the synchroniser resolves it.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# Bound the held command to its core register within one core period. The
# command is held from before the request rises, and the core takes it only
# after the request has passed both synchroniser stages.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to $command_capture
# Drop the hold check of the held command, since it cannot change while the core takes it.
set_false_path -hold -from [get_clocks reg_clk] -to $command_capture

# register port answers, core_clk to reg_clk
set answer_sync [get_pins {u_control.u_register_port.u_sync_ready.stage1_q*/D u_control.u_register_port.u_sync_done.stage1_q*/D}]
set read_capture [get_pins u_control.u_register_port.*rdata*/D]
# Bound the ready and done levels to their synchronisers within one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to $answer_sync
# Drop the hold check of the ready and done levels, since the synchronisers resolve them.
set_false_path -hold -from [get_clocks core_clk] -to $answer_sync
# Bound the read word to its reg_clk register within one core period. The core
# holds the word from before done rises until the request falls, and the port
# takes it only after done has passed both synchroniser stages.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to $read_capture
# Drop the hold check of the read word, since it cannot change while the port takes it.
set_false_path -hold -from [get_clocks core_clk] -to $read_capture

# BIST request and results, between tck and core_clk
set bist_request_sync [get_pins u_control.u_bist_controller.u_sync_request.stage1_q*/D]
set bist_done_sync [get_pins u_control.u_tap.u_sync_done.stage1_q*/D]
set status_capture [get_pins u_control.u_tap.data_q*/D]
# Bound the BIST request level to its synchroniser within one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to $bist_request_sync
# Drop the hold check of the BIST request, since the synchroniser resolves it.
set_false_path -hold -from [get_clocks tck] -to $bist_request_sync
# Bound the done level to its synchroniser within one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to $bist_done_sync
# Drop the hold check of the done level, since the synchroniser resolves it.
set_false_path -hold -from [get_clocks core_clk] -to $bist_done_sync
# Bound the results to BIST_STATUS within one core period. They are static
# once done is set, and Capture-DR takes them only while the synchronised
# done flag is high.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to $status_capture
# Drop the hold check of the results, since they cannot change while BIST_STATUS takes them.
set_false_path -hold -from [get_clocks core_clk] -to $status_capture
