source [file join flow setup.tcl]
set model $::env(CORRELATION_MODEL)
set output [open $::env(CORRELATION_OUTPUT) w]

proc refuse {text} {
  puts "hold correlation: $text"
  exit 1
}

# SESSION
# The routed layout is timed as the ECO stage times it at its end, the global route layout as global
# route times it before its repair.
if {![file exists $::env(CORRELATION_DB)]} {
  refuse "no layout $::env(CORRELATION_DB)"
}
read_db $::env(CORRELATION_DB)
read_scene_libraries
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes

# PARASITICS
switch $model {
  extracted {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  }
  spef {
    if {![file exists $::env(CORRELATION_SPEF)]} {
      refuse "no parasitics $::env(CORRELATION_SPEF)"
    }
    read_spef $::env(CORRELATION_SPEF)
  }
  estimate {
    estimate_parasitics -global_routing
  }
  default {
    refuse "unknown model $model"
  }
}

# CHAIN INPUTS
# A register with an asynchronous reset takes its chain on the AO22 scan mux in front of D, on the
# pin that scan_en does not drive. The scan flip-flops take it on SI, which the endpoint name shows.
proc from_scan_enable {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
          return 1
        }
      }
      return 0
    }
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set chain_pins {}
set muxed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_scan_mux $name]} {
    continue
  }
  set chain [expr {[from_scan_enable [$inst findITerm A2]] ? "A1" : "A2"}]
  set name [string map {\\ {}} $name]
  dict set chain_pins $name/$chain 1
  dict set muxed [string range $name 0 end-9]/D 1
}
if {[dict size $chain_pins] == 0} {
  refuse "no scan mux in [file tail $::env(CORRELATION_DB)]"
}

# HOLD ENDS
# One line for each constrained end at a fast scene, with the worst path to it, in ps. Each setting of
# the timer from CORRELATION_SETTINGS is timed after the default one.
proc emit_ends {setting} {
  set count 0
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
      set end_pin [get_property $path endpoint]
      set end [string map {\\ {}} [get_full_name $end_pin]]
      set start [get_full_name [get_property $path startpoint]]
      set through_chain 0
      if {[dict exists $::muxed $end]} {
        foreach point [get_property $path points] {
          if {[dict exists $::chain_pins [string map {\\ {}} [get_full_name [get_property $point pin]]]]} {
            set through_chain 1
          }
        }
      }
      set on_macro [expr {![$end_pin is_top_level_port] && [[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]}]
      puts $::output [join [list hold $setting $scene [format %.4f [get_property $path slack]] \
        $end $start $on_macro $through_chain] \t]
      incr count
    }
  }
  puts "hold correlation: $setting $count ends"
  if {$count == 0} {
    refuse "no hold ends in $setting"
  }
}

puts $output [join [list model $model [file normalize $::env(CORRELATION_DB)]] \t]
emit_ends default
if {[info exists ::env(CORRELATION_SETTINGS)] && [string trim $::env(CORRELATION_SETTINGS)] ne ""} {
  eval $::env(CORRELATION_SETTINGS)
  emit_ends settings
}
puts $output end
close $output
