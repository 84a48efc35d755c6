# tridacna_dsk constraints shared by every mode, read after the clocks and case analysis

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# point stream, west edge
set point_inputs [get_ports {pt_tvalid pt_tdata[*] pt_tuser pt_tlast}]
set_input_delay {*}$outside -max 2.5 $point_inputs
set_input_delay {*}$outside -min 0.0 $point_inputs
set_output_delay {*}$outside -max 2.5 [get_ports pt_tready]
set_output_delay {*}$outside -min 0.0 [get_ports pt_tready]

# IMU link, south edge
set imu_inputs [get_ports {imu_valid imu_data[*]}]
set_input_delay {*}$outside -max 3.9 $imu_inputs
set_input_delay {*}$outside -min 0.0 $imu_inputs
set_output_delay {*}$outside -max 3.9 [get_ports imu_ready]
set_output_delay {*}$outside -min 0.0 [get_ports imu_ready]

# point-cloud stream, east edge
set cloud_outputs [get_ports {pc_tvalid pc_tdata[*] pc_tlast}]
set_input_delay {*}$outside -max 3.2 [get_ports pc_tready]
set_input_delay {*}$outside -min 0.0 [get_ports pc_tready]
set_output_delay {*}$outside -max 3.2 $cloud_outputs
set_output_delay {*}$outside -min 0.0 $cloud_outputs

# register ring, 18 ns of each 40 ns cycle on either side
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan, south edge: chains 0 to 6 on core_clk, chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2.0 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 2.0 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# scan controls reach registers of both clocks
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 2.0 $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls
set_input_delay {*}$ring_outside -max 2.0 -add_delay $test_controls
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_controls

# Crossings between core_clk and ring_clk pass through two-flop
# synchronizers, or through holding registers that the four-phase handshake
# keeps steady. Bound each path to 7.0 ns so that a value settles within one
# core cycle, and drop hold, which means nothing between unrelated clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossings, bounded like the ones above.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from core_clk to the unrelated ring_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from ring_clk to the unrelated core_clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_rst_n and ring_rst_n are asserted asynchronously. They reach the
# reset synchronizers, and in test mode every register. Bound them like the
# crossings and drop removal, which an asynchronous input cannot meet.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous resets keep no hold or removal check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
