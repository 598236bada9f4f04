source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 7_cts.odb]
read_scene_libraries
set_dont_use_except_gates
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes

# GLOBAL ROUTE
# Signals use M2 to M7 and clock trunks M5 to M7. Each layer keeps a quarter of its tracks for
# the detailed router, as the platform does.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [file join $flow_dir 8_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_scene_slack 8_routed_estimate

# REPAIR
repair_design
# Setup to the clock tree stage's margin first, ahead of hold repair.
repair_timing -setup -setup_margin [setting route_setup_margin 35]
repair_hold 8
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_clock_latency
report_scene_slack 8_global_route
save_stage 8_global_route
