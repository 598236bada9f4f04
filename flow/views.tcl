source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 10_eco.odb]
read_libraries
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

# ABSTRACT
# Every layer in use is blocked over the whole block, because the views time no wire of the top that crosses it.
# Signal pins lie on M4 and M5, the supply pins on the M8 and M9 straps.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir fbc.lef]
  exit
}

# CONSTRAINTS
# Each mode is written as the routed layout reads it, with propagated clocks.
set ::clock_tree_built 1
if {$view eq "sdc"} {
  read_strict $::env(SDC) -mode func
  read_strict $::env(SHIFT_SDC) -mode shift
  write_sdc -mode func -map_hpins [file join $views_dir fbc_func.sdc]
  write_sdc -mode shift -map_hpins [file join $views_dir fbc_shift.sdc]
  exit
}

# PARASITICS
# One corner is loaded in this session, because with several the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_strict $::env(SDC)
set spef [file join $views_dir fbc_$corner.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef

# TIMING MODEL
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name fbc_$corner [file join $views_dir fbc_$corner.lib]
