# Shift mode of the 1.2 GHz grade, as in the 1.1 GHz grade but with the grade's crossing bounds.

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

# TEST INPUTS
# Shift mode holds the shift enable on and the reset pins straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] fbc_1200_common.sdc]

# CORE PORTS
set core_inputs [get_ports {pix_valid pix_data[*] pix_type[*] pix_first pix_last scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max 5000 $core_inputs
set_input_delay -clock clk_core -min 0 $core_inputs
set_output_delay -clock clk_core -max 5000 $core_outputs
set_output_delay -clock clk_core -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {m_axis_tready scan_in[7]}]
set fabric_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast scan_out[7]}]
set_input_delay -clock clk_fabric -max 5000 $fabric_inputs
set_input_delay -clock clk_fabric -min 0 $fabric_inputs
set_output_delay -clock clk_fabric -max 5000 $fabric_outputs
set_output_delay -clock clk_fabric -min 0 $fabric_outputs

# RESETS
set reset_pins [get_ports {rst_core_n rst_fabric_n}]

# Each reset pin is given its own clock only so that every path from it has a start clock. The set_max_delay below
# replaces every setup and recovery check from the pins, and their hold and removal checks are cut, so the delay
# value itself bounds nothing.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]

# With the synchronizers bypassed the reset pins reach every reset register directly. They stay asynchronous, bounded
# by half the shift period like the other ports, and the tester holds them still while it shifts.
set_max_delay 5000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
