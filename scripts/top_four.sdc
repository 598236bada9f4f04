# CLOCKS
# The clocks are propagated although the top has no tree. Under ideal clocks the timer takes each model's own
# clock tree path out of its arcs again, which moved the pixel setup checks by 88 ps. The core period and the core
# port budgets are the speed grade's, set by make.
set core_period $::env(TOP_CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST INPUTS
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ON-CHIP VARIATION
# The models' check arcs already hold the block's own derate, so the 5% goes on delays alone, which is the
# default. The models' clock-to-output arcs carry no derate and take it here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
# Each clock net is given the load of one block's clock pin, so that every block sees the same clock driver
# delay and slew as at its own sign-off, and not those of one buffer driving four blocks.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
foreach clock {clk_core clk_fabric} {
  set pin_load [get_property [lindex [get_lib_pins */fbc/$clock] 0] capacitance]
  set_load -subtract_pin_load $pin_load [get_nets $clock]
}
set_load 10 [all_outputs]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_valid_* pix_data_*[*] pix_type_*[*] pix_first_* pix_last_*}]
set pixel_delay $::env(TOP_PIXEL_DELAY)
set_input_delay -clock clk_core -max $pixel_delay $pixel_inputs
set_input_delay -clock clk_core -min 0 $pixel_inputs
set_output_delay -clock clk_core -max $pixel_delay [get_ports pix_ready_*]
set_output_delay -clock clk_core -min 0 [get_ports pix_ready_*]

# OUTPUT STREAM
set_input_delay -clock clk_fabric -max 625 [get_ports m_axis_tready_*]
set_input_delay -clock clk_fabric -min 0 [get_ports m_axis_tready_*]
set stream_outputs [get_ports {m_axis_tvalid_* m_axis_tdata_*[*] m_axis_tlast_*}]
set_output_delay -clock clk_fabric -max 625 $stream_outputs
set_output_delay -clock clk_fabric -min 0 $stream_outputs

# SCAN PORTS
set core_scan_inputs [get_ports {scan_en scan_mode scan_in_*[0] scan_in_*[1] scan_in_*[2] scan_in_*[3] scan_in_*[4] scan_in_*[5] scan_in_*[6]}]
set core_scan_outputs [get_ports {scan_out_*[0] scan_out_*[1] scan_out_*[2] scan_out_*[3] scan_out_*[4] scan_out_*[5] scan_out_*[6]}]
set scan_delay $::env(TOP_SCAN_DELAY)
set_input_delay -clock clk_core -max $scan_delay $core_scan_inputs
set_input_delay -clock clk_core -min 0 $core_scan_inputs
set_output_delay -clock clk_core -max $scan_delay $core_scan_outputs
set_output_delay -clock clk_core -min 0 $core_scan_outputs
set_input_delay -clock clk_fabric -max 625 [get_ports {scan_in_*[7]}]
set_input_delay -clock clk_fabric -min 0 [get_ports {scan_in_*[7]}]
set_output_delay -clock clk_fabric -max 625 [get_ports {scan_out_*[7]}]
set_output_delay -clock clk_fabric -min 0 [get_ports {scan_out_*[7]}]

# RESETS
set reset_ports [get_ports {rst_core_n rst_fabric_n}]
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]

# The models carry the block's bound of one core period on every path from a reset pin as setup arcs to both
# clocks, but without its -ignore_clock_latency, so each arc already subtracts the capturing tree's insertion,
# derated early. The bound is therefore lowered by 0.95 of the latest insertion of each clock, and the clock
# relation between the domains, whose edges come within 1 ps, is replaced by it. Hold is cut, as in the block.
foreach clock {clk_core clk_fabric} {
  set_max_delay [expr {$core_period - 0.95 * $::block_insertion($clock)}] -ignore_clock_latency -from $reset_ports \
    -to [get_clocks $clock]
}
set_false_path -hold -from $reset_ports
