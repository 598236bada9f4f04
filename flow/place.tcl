source [file join [file dirname [info script]] setup.tcl]
load_stage 5_stitched
set block [ord::get_db_block]
read_constraints

# PORT BUFFERS
# Every switching port gets its own buffer, so that the port sees one known cell.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# DESIGN REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
report_clock_slack 6_repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin [setting place_setup_margin 5]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_slack 6_detail_place
source [file join [file dirname [info script]] path_classes.tcl]

# CELL COUNT AND SLVT SHARE
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "place: %d placed cells, %.0f um2, %.1f%% SLVT" $cells [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}]]

save_stage 6_detail_place
write_verilog [file join $flow_dir 6_detail_place.v]
