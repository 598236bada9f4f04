source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 8_global_route.odb]
read_scene_libraries
set_dont_use_except_gates
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file join $flow_dir 9_route.drc.rpt] -verbose 1

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is expected to find nothing.
set antenna_violations [check_antennas -report_file [file join $flow_dir 9_antenna.rpt]]
puts "route: $antenna_violations antenna violations"

# FILL
# Plain fillers only, since decap cells put down after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 9_route
