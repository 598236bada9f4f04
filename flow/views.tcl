source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 11_metal_eco.odb]
read_libraries
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

# ABSTRACT
# The raw abstract gives the pins and the occupied layers. Its M8 supply pins are only stubs at the die edge, so
# the supply straps on M8 and M9 are listed from the database, and a script then writes the obstructions and the
# strap pins.
if {$view eq "lef"} {
  set abstract_dir [file join $views_dir abstract]
  file mkdir $abstract_dir
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir fbc_raw.lef]

  set straps [open [file join $abstract_dir fbc_straps.txt] w]
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          puts $straps "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $straps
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
# One corner is loaded in this session, because with several the fast model takes the slow clock-to-output. The
# parasitics come from the extraction of the views' own step, which extracts as sign-off does.
set corner $::env(VIEW_CORNER)
read_strict $::env(SDC)
set spef [file join $views_dir fbc_$corner.spef]
file copy -force $::env(VIEW_SPEF) $spef
read_spef $spef

# TIMING MODEL
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name fbc_$corner [file join $views_dir fbc_$corner.lib]
