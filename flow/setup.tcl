# SESSION
set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Repairs keep to the cells that synthesis may use: no fractional drives, no DFFHQx4 (no scan
# twin) and no new scan flops or clock gates.
proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}
}

# CONSTRAINTS
# While the SDC is read, every object query is repeated pattern by pattern, so that a
# constraint naming nothing stops the flow instead of passing with a warning.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc strict_query {command args} {
  set result [uplevel 1 [list ::plain_$command {*}$args]]
  if {"-quiet" in $args} {
    return $result
  }
  set flags {}
  set patterns {}
  set value_next 0
  foreach arg $args {
    if {$value_next} {
      lappend flags $arg
      set value_next 0
    } elseif {$arg in {-filter -of_objects -hsc}} {
      lappend flags $arg
      set value_next 1
    } elseif {[string match -* $arg]} {
      lappend flags $arg
    } else {
      lappend patterns {*}$arg
    }
  }
  if {$patterns eq {}} {
    if {$result eq {}} {
      lappend ::unmatched [concat $command $args]
    }
  } else {
    foreach pattern $patterns {
      if {[uplevel 1 [list ::plain_$command -quiet {*}$flags $pattern]] eq {}} {
        lappend ::unmatched [concat $command $flags [list $pattern]]
      }
    }
  }
  return $result
}

proc read_strict {sdc args} {
  set ::unmatched {}
  foreach command $::query_commands {
    rename ::$command ::plain_$command
    proc ::$command {args} "uplevel 1 \[list strict_query $command {*}\$args\]"
  }
  set status [catch {read_sdc {*}$args $sdc} message]
  foreach command $::query_commands {
    rename ::$command {}
    rename ::plain_$command ::$command
  }
  if {$status} {
    error $message
  }
  if {[llength $::unmatched] > 0} {
    foreach query $::unmatched {
      puts "constraint matches nothing: $query"
    }
    error "[llength $::unmatched] constraint queries in $sdc match nothing"
  }
}

proc read_constraints {} {
  read_strict $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # No clock tree exists before placement ends, so the clock pins of registers, macros and clock
  # gates take the insertion that the trees may reach: 200 ps on clk_core, the plan's limit for the
  # pixel ports, and 150 ps on the smaller clk_fabric tree. Port budgets count from the clock pin,
  # so only port paths and crossings see it.
  set_clock_latency 200 [all_registers -clock clk_core -clock_pins]
  set_clock_latency 150 [all_registers -clock clk_fabric -clock_pins]
}

# SCENES
# From the clock tree on, both modes are timed with the slow and the fast libraries loaded: setup is
# judged at SS and hold at FF. The fakeram views are typical only and serve both corners.
proc read_scene_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    if {$lib ni $::env(LIB_FILES)} {
      read_liberty $lib
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}
}

proc set_dont_use_except_gates {} {
  reset_dont_use
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF*}
}

# The SDC of each mode is read, and read again after the tree with ::clock_tree_built set, which
# makes the clocks propagated. No planned latency is set in either case.
proc read_mode_constraints {} {
  read_strict $::env(SDC) -mode func
  read_strict $::env(SHIFT_SDC) -mode shift
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform prices clock wires at 51 ohm/um. The tree runs on M5 to M7, so it takes M5's values.
  set_wire_rc -clock -layer M5
}

proc define_timing_scenes {} {
  define_scene func_slow -mode func -liberty $::env(LIB_FILES)
  define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
  define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
}

# HOLD REPAIR
# Hold repair alone may use the two smaller delay cells of the kit, which draw far less internal
# power than the buffers. HB3 and HB4 add over 24 ps each at FF, and on the pixel inputs, whose
# chains must land between the hold and the setup bound, that step cost the final revision 19 ps of
# setup. HOLD_REPAIR_ARGS, set by the tools' make include, adds the layout tool's own options.
proc repair_hold {margin} {
  set extra {}
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set extra $::env(HOLD_REPAIR_ARGS)
  }
  unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30 {*}$extra
  set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
}

proc load_stage {name} {
  read_db [file join $::flow_dir $name.odb]
  read_libraries
}

proc save_stage {name} {
  write_db [file join $::flow_dir $name.odb]
  write_def [file join $::flow_dir $name.def]
}

# TIMING REPORTS
proc report_clock_slack {stage} {
  set report [open [file join $::flow_dir $stage.timing.rpt] w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set worst {}
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock_name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq {}} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set line [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $clock_name $worst $total $failing]
    puts $line
    puts $report $line
  }
  close $report
}

# Setup at each mode's slow scene and hold at its fast scene, clock by clock.
proc report_scene_slack {stage} {
  set report [open [file join $::flow_dir $stage.timing.rpt] w]
  foreach mode {func shift} {
    foreach {check delay scene} [list setup max ${mode}_slow hold min ${mode}_fast] {
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set worst {}
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $clock_name -path_delay $delay -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [get_property $path slack]
          if {$worst eq {}} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq {}} {
          set worst NaN
        }
        set line [format "%s: %s %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
          $stage $mode $clock_name $check $worst $total $failing]
        puts $line
        puts $report $line
      }
    }
  }
  close $report
}

# GRADE SETTINGS
# A speed grade's settings script, named by FLOW_SETTINGS, fills ::flow_settings. A stage reads each value by
# [setting NAME DEFAULT], whose default is the 1.1 GHz grade's, so that grade needs no script. A name that the
# script sets and no stage knows stops the flow, so a misspelt setting cannot pass unnoticed.
array set ::flow_settings {}
set ::flow_setting_names {
  place_density place_setup_margin cts_setup_margin route_setup_margin eco_setup_margin
  cts_max_skew cts_sink_slew port_branch_bound port_branch_pre port_branch_aim
  port_branch_own cts_cluster_size cts_cluster_diameter cts_buffers
  port_branch_own_aim port_branch_own_pre_depth
}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
  foreach name [array names ::flow_settings] {
    if {$name ni $::flow_setting_names} {
      error "$::env(FLOW_SETTINGS) sets $name, which no stage reads"
    }
  }
}

proc setting {name default} {
  if {$name ni $::flow_setting_names} {
    error "setting $name is not in flow/setup.tcl's list"
  }
  if {[info exists ::flow_settings($name)]} {
    return $::flow_settings($name)
  }
  return $default
}
