# ROUTED PATH CLASSES
# The worst setup path of each class of the plan's timing budgets on a routed layout, at SS with a given SPEF, and
# where its time goes: the launch (the clock's arrival at the start register, or the input delay), the data path's
# cell delays and wire delays, the data arrival, and the required time (the capture clock's arrival less
# uncertainty and the setup time, or the output budget). Times in ps. Each class also gives its logic depth (cells
# on the data path after the start) and the routed length of the path's nets.
#
# Environment: CLASS_ODB (routed database), CLASS_SPEF (optional), PLATFORM_DIR, CLASS_SDC, LIB_FILES, CLASS_OUT (report folder),
# THREADS. A class that matches no path is reported as such, and an unread input stops the run.
set_thread_count $::env(THREADS)
read_db $::env(CLASS_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
# Sign-off's SPEF where one is named, and otherwise the layout tool's own extraction of the routed database.
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set line_buffers [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
set staging [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && name == ENA"]
# The final revision names its previous choices prev_candidate and adds the unit_increment stage.
set selector [get_cells -quiet {u_band_stats.band_min* u_band_stats.single_min* u_band_stats.result_* u_band_stats.prev_order*
  u_band_stats.prev_candidate*}]
set statistics [get_cells -quiet {u_band_stats.band_sum* u_band_stats.single_sum* u_band_stats.lane_* u_band_stats.unit_increment*}]
set transform [get_cells -quiet u_haar_xform.*]
set packer [get_cells -quiet u_bit_packer.*]
set classes [list \
  "pixel ready" [list -to [get_ports -quiet pix_ready]] \
  "pixel inputs" [list -from [get_ports -quiet {pix_valid pix_data[*] pix_type[*] pix_first pix_last}]] \
  "packer offset loop" [list -from $packer -to $packer] \
  "band statistics" [list -to $statistics] \
  "selector" [list -to $selector] \
  "line-buffer data into the transform" [list -to $transform] \
  "line-buffer writes" [list -to $line_buffers] \
  "staging writes" [list -to $staging] \
  "staging reads" [list -from $staging] \
  "crossing" [list -from [get_clocks clk_core] -to [get_clocks clk_fabric]] \
  "crossing back" [list -from [get_clocks clk_fabric] -to [get_clocks clk_core]] \
  "output stream" [list -to [get_ports -quiet m_axis_*]] \
  "clock-gate enables" [list -to $gate_enables] \
  "other core paths" [list -from [get_clocks clk_core] -to [get_clocks clk_core]] \
]

proc net_length {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

file mkdir $::env(CLASS_OUT)
set summary [open [file join $::env(CLASS_OUT) classes.txt] w]
set report [file join $::env(CLASS_OUT) classes.rpt]
file delete $report
# SLVT share: the data-path cells of the class's 200 worst endpoints that are SLVT.
proc slvt_share {options} {
  set cells {}
  foreach end [find_timing_paths {*}$options -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
  }
  if {[dict size $cells] == 0} {
    return 0.0
  }
  set slvt 0
  dict for {name master} $cells {
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / [dict size $cells]}]
}

puts $summary [format "%-38s %8s %6s %9s %8s %8s %8s %8s %8s %6s  %s" class slack depth wire_um launch cells wires arrival \
  required slvt% "start -> end"]
foreach {class options} $classes {
  set matched 1
  foreach {flag objects} $options {
    if {[llength $objects] == 0} {
      set matched 0
    }
  }
  set ends {}
  if {$matched} {
    set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    set line [format "%-38s no path" $class]
    puts $summary $line
    puts "class: $line"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points [get_property $end points]
  # Launch: the arrival at the first point that is a register's clock pin or an input port.
  set cell_delay 0.0
  set wire_delay 0.0
  set depth 0
  set wire 0
  set previous {}
  set launch {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$launch eq {}} {
      set launch $arrival
      set previous [list $pin $arrival]
      continue
    }
    lassign $previous previous_pin previous_arrival
    set step [expr {$arrival - $previous_arrival}]
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![get_property $pin is_port]} {
      set wire_delay [expr {$wire_delay + $step}]
      set net [get_net -of_objects $pin]
      if {$net ne {}} {
        set wire [expr {$wire + [net_length [get_full_name $net]]}]
      }
    } else {
      set cell_delay [expr {$cell_delay + $step}]
      if {![get_property $pin is_port]} {
        incr depth
      }
    }
    set previous [list $pin $arrival]
  }
  set arrival [get_property $end arrival]
  set required [get_property $end required]
  set line [format "%-38s %8.1f %6d %9.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f  %s -> %s" $class $slack [expr {$depth - 1}] \
    [expr {double($wire) / $dbu}] $launch $cell_delay $wire_delay $arrival $required [slvt_share $options] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  puts $summary $line
  puts "class: $line"
  report_checks {*}$options -path_delay max -group_path_count 1 -fields {fanout cap slew} >> $report
}
close $summary
