# SoC side of the hand-off trial, for the mode in trial_mode

# The block's clocks at its pins, and the SoC's registers on virtual clocks
# that arrive with the block's mean insertion delay, as a clock spine
# matched to the block delivers them.
set core_period [dict get {func 7.143 shift 40.0} $trial_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [get_clocks {core_clk ring_clk}]
create_clock -name soc_core_clk -period $core_period
create_clock -name soc_ring_clk -period 40.0
set_clock_latency [dict get $block_insertion core_clk] [get_clocks soc_core_clk]
set_clock_latency [dict get $block_insertion ring_clk] [get_clocks soc_ring_clk]
set_clock_groups -asynchronous -group {core_clk soc_core_clk} -group {ring_clk soc_ring_clk}

# margins, without derates: the model holds the block's own
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# point stream
set point_inputs [get_ports {pt_tvalid pt_tdata[*] pt_tuser pt_tlast}]
set_input_delay -clock soc_core_clk -max 2.5 $point_inputs
set_input_delay -clock soc_core_clk -min 0.0 $point_inputs
set_output_delay -clock soc_core_clk -max 2.5 [get_ports pt_tready]
set_output_delay -clock soc_core_clk -min 0.0 [get_ports pt_tready]

# IMU link
set imu_inputs [get_ports {imu_valid imu_data[*]}]
set_input_delay -clock soc_core_clk -max 3.9 $imu_inputs
set_input_delay -clock soc_core_clk -min 0.0 $imu_inputs
set_output_delay -clock soc_core_clk -max 3.9 [get_ports imu_ready]
set_output_delay -clock soc_core_clk -min 0.0 [get_ports imu_ready]

# point-cloud stream
set cloud_outputs [get_ports {pc_tvalid pc_tdata[*] pc_tlast}]
set_input_delay -clock soc_core_clk -max 3.2 [get_ports pc_tready]
set_input_delay -clock soc_core_clk -min 0.0 [get_ports pc_tready]
set_output_delay -clock soc_core_clk -max 3.2 $cloud_outputs
set_output_delay -clock soc_core_clk -min 0.0 $cloud_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock soc_ring_clk -max 18.0 $ring_inputs
set_input_delay -clock soc_ring_clk -min 0.0 $ring_inputs
set_output_delay -clock soc_ring_clk -max 18.0 $ring_outputs
set_output_delay -clock soc_ring_clk -min 0.0 $ring_outputs

# scan chains 0 to 6 on core_clk, chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock soc_core_clk -max 2.0 $core_scan_inputs
set_input_delay -clock soc_core_clk -min 0.0 $core_scan_inputs
set_output_delay -clock soc_core_clk -max 2.0 $core_scan_outputs
set_output_delay -clock soc_core_clk -min 0.0 $core_scan_outputs
set_input_delay -clock soc_ring_clk -max 2.0 [get_ports {scan_in[7]}]
set_input_delay -clock soc_ring_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock soc_ring_clk -max 2.0 [get_ports {scan_out[7]}]
set_output_delay -clock soc_ring_clk -min 0.0 [get_ports {scan_out[7]}]

# The SoC holds scan_en and scan_mode low in functional mode and scan_mode
# high in test mode. scan_en changes between shift and capture, so in shift
# mode it is timed with its 2.0 ns budget, which sign-off never does since
# it holds scan_en constant in both modes.
if {$trial_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  set_case_analysis 1 [get_ports scan_mode]
  set_input_delay -clock soc_core_clk -max 2.0 [get_ports scan_en]
  set_input_delay -clock soc_core_clk -min 0.0 [get_ports scan_en]
  set_input_delay -clock soc_ring_clk -max 2.0 -add_delay [get_ports scan_en]
  set_input_delay -clock soc_ring_clk -min 0.0 -add_delay [get_ports scan_en]
}

# resets, bounded like sign-off's
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
