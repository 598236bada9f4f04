# Functional mode of the 1.2 GHz grade: clk_core at 833 ps, the pixel port budgets at 65% of that period, the
# core scan ports at half of it, and the reset pins bounded by one core period. The rest is the 1.1 GHz grade's.

# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]

# TEST INPUTS
# Functional mode holds the shift enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] fbc_1200_common.sdc]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_type[*] pix_first pix_last}]
set_input_delay -clock clk_core -max 542 $pixel_inputs
set_input_delay -clock clk_core -min 0 $pixel_inputs
set_output_delay -clock clk_core -max 542 [get_ports pix_ready]
set_output_delay -clock clk_core -min 0 [get_ports pix_ready]

# OUTPUT STREAM
set_input_delay -clock clk_fabric -max 625 [get_ports m_axis_tready]
set_input_delay -clock clk_fabric -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay -clock clk_fabric -max 625 $stream_outputs
set_output_delay -clock clk_fabric -min 0 $stream_outputs

# SCAN PORTS
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max 417 $core_scan_inputs
set_input_delay -clock clk_core -min 0 $core_scan_inputs
set_output_delay -clock clk_core -max 417 $core_scan_outputs
set_output_delay -clock clk_core -min 0 $core_scan_outputs
set_input_delay -clock clk_fabric -max 625 [get_ports {scan_in[7]}]
set_input_delay -clock clk_fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_fabric -max 625 [get_ports {scan_out[7]}]
set_output_delay -clock clk_fabric -min 0 [get_ports {scan_out[7]}]

# RESETS
set reset_pins [get_ports {rst_core_n rst_fabric_n}]

# Each reset pin is given its own clock only so that every path from it has a start clock. The set_max_delay below
# replaces every setup and recovery check from the pins, and their hold and removal checks are cut, so the delay
# value itself bounds nothing.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]

# The reset pins are asynchronous inputs bounded by one core period. Their removal is not checked, because each
# domain takes the release of a pin through a synchronizer.
set_max_delay 833 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
