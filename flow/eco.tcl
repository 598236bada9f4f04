source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 9_route.odb]
read_scene_libraries
set_dont_use_except_gates
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes
set rules [file join $platform_dir rcx_patterns.rules]

proc timing_violations {} {
  llength [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

# Hold is repaired here to a margin that covers the largest difference between this extraction and
# sign-off's seen on any endpoint of either revision, 6.4 ps, so an end under it also starts a round.
set hold_margin 7
proc hold_under_margin {} {
  llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::hold_margin]
}

# Setup is repaired to the stage's margin, so an end under it also starts a round.
set setup_margin [setting eco_setup_margin 2]
proc setup_under_margin {} {
  llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::setup_margin]
}

proc electrical_violations {} {
  set report [file join $::flow_dir 10_electrical.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set handle [open $report]
  set count [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  return $count
}

# ROUTED TIMING
# Extraction drops the router's patches from the database in memory, so this session writes no
# layout until the ECO's own detailed route has run.
extract_parasitics -for_timing -ext_model_file $rules
report_scene_slack 10_routed
set timing [timing_violations]
set hold [hold_under_margin]
set electrical [electrical_violations]
set setup [setup_under_margin]
puts "eco: $timing timing and $electrical electrical violations on the routed design, $hold hold ends under $hold_margin ps,\
  $setup setup ends under $setup_margin ps"

# ECO ROUND
# Fillers come out, the repairs work on the extracted wires, and only the nets that they touched
# are routed again.
if {$timing > 0 || $hold > 0 || $electrical > 0 || $setup > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [file join $flow_dir 10_eco.drc.rpt] -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  puts "eco: [check_antennas -report_file [file join $flow_dir 10_antenna.rpt]] antenna violations"
  save_stage 10_eco
  write_verilog [file join $flow_dir 10_eco.v]
} else {
  # A copy keeps its source's date, which would leave the stage older than its inputs and rerun it.
  foreach suffix {odb def} {
    set copy [file join $flow_dir 10_eco.$suffix]
    file copy -force [file join $flow_dir 9_route.$suffix] $copy
    file mtime $copy [clock seconds]
  }
  write_verilog [file join $flow_dir 10_eco.v]
}

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $rules
report_clock_latency
report_scene_slack 10_eco
puts "eco: [timing_violations] timing and [electrical_violations] electrical violations after the ECO,\
  [hold_under_margin] hold ends under $hold_margin ps, [setup_under_margin] setup ends under $setup_margin ps"
