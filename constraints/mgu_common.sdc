# Every query below must find something, so that a renamed register stops the constraints instead of dropping them.
proc matching {objects} {
  if {![llength $objects]} {
    error "a constraint matches nothing"
  }
  return $objects
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
if {$scan_mode ne ""} {
  # scan_en is static in each sign-off mode: 0 in function, 1 in scan shift.
  set_case_analysis $scan_mode [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {src_valid src_data[*] src_last res_ready}]
set core_outputs [get_ports {src_ready res_valid res_data[*] res_level[*] res_last}]
set_input_delay {*}$core -max 377 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 424 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB CLOCK PORTS
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 377 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 424 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# RESETS
set crossing_bound 943
set resets [get_ports {rst_n presetn}]
# Both resets assert asynchronously and are released through synchronizers in every domain that uses them, the core
# reset into pclk included. One core period bounds the wire to those synchronizers, and removal is not checked
# because the release is resynchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# APB TO CORE CROSSINGS
set request [matching [get_cells {u_apb_bridge.request_q*}]]
set request_sync [matching [get_cells {u_registers.u_request_sync.stage1_q*}]]
set held_access [matching [get_cells {u_apb_bridge.address_q* u_apb_bridge.write_data_q* u_apb_bridge.write_q*}]]
# The request is a level that passes a two-flop synchronizer. One core period bounds its wire so that the
# synchronizer keeps its resolution time, and hold means nothing between unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
# The held address, data and direction do not change while the request is high, and the core reads them only after
# its synchronizer has seen the request. They get the same bound as the request so that they never arrive later.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_access -to [get_clocks clk]
set_false_path -hold -from $held_access -to [get_clocks clk]

# CORE TO APB CROSSINGS
set acknowledge [matching [get_cells {u_registers.acknowledge_q*}]]
set acknowledge_sync [matching [get_cells {u_apb_bridge.u_acknowledge_sync.stage1_q*}]]
set held_response [matching [get_cells {u_registers.response_read_data_q* u_registers.response_error_q*}]]
# The acknowledge is a level that passes a two-flop synchronizer in the APB domain.
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
# The read data and error are held stable while the acknowledge is high, and the bridge samples them only after its
# synchronizer has seen the acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]
