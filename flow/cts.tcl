source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 6_detail_place.odb]
read_scene_libraries
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own and clock them well before the
# registers, so their clock pins leave the clock nets now and are hung on the register tree later.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree"

# CONSTRAINTS
set ::clock_tree_built 0
read_mode_constraints
define_timing_scenes
estimate_parasitics -placement

# CLOCK TREES
# Trunks run on M5 to M7, and SLVT buffers keep clk_core shallow, because the pixel ports' budget
# holds the whole insertion delay. The clock-pin slew aim at SS leaves the typical corner well under
# 60 ps. Offered nothing below BUFx12f, the builder put that on every leaf. With BUFx6f and BUFx8
# it takes them for most leaves, and the tree draws 0.6 mW less at about the same insertion.
# The clock gates may take a stronger ICG from here on. An ICGx1 behind which a large group of
# registers hangs added two buffer levels to every branch and 30 ps of insertion delay.
set_dont_use_except_gates
set_routing_layers -clock M5-M7
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list [setting cts_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}] \
  -sink_clustering_size [setting cts_cluster_size 24] -sink_clustering_max_diameter [setting cts_cluster_diameter 30] \
  -max_sink_slew [setting cts_sink_slew 70] -max_skew [setting cts_max_skew 25]
report_cts -out_file [file join $flow_dir 7_cts.cts.rpt]

# MACRO CLOCKS
# Each macro gets a clock buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the ungated register tree. Hung on a leaf net directly, two macros shared
# one wire across the core and were clocked about 100 ps after their registers.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [$inst findITerm A] ne "NULL"} {
    lappend leaf_buffers $inst
  }
}
set index 0
dict for {name pins} $macro_clocks {
  lassign $pins clock_pin clock_net
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest {}
  set best_distance {}
  foreach leaf $leaf_buffers {
    if {![string match *_$clock_net [[[$leaf findITerm Y] getNet] getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  if {$nearest eq {}} {
    error "no leaf buffer of the register tree near $name"
  }
  set feed_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] from [$feed_net getName]"
  incr index
}
detailed_placement
global_connect

# MACRO CLOCK TAPS
if {[info exists ::env(MACRO_CLOCK_TCL)] && $::env(MACRO_CLOCK_TCL) ne ""} {
  source $::env(MACRO_CLOCK_TCL)
}

# PORT CLOCK BRANCH
if {[info exists ::env(PORT_CLOCK_TCL)] && $::env(PORT_CLOCK_TCL) ne ""} {
  source $::env(PORT_CLOCK_TCL)
}

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_scene_slack 7_tree

# REPAIR
repair_design
# Hold repair after it gives about 6 ps of setup back, and the final revision must keep 21.5 ps.
repair_timing -setup -setup_margin [setting cts_setup_margin 35]
repair_hold 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_latency
report_clock_skew
report_scene_slack 7_cts
save_stage 7_cts
