source [file join [file dirname [info script]] setup.tcl]
load_stage 3_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# CONSTRAINT CHECK
set report_file [file join $flow_dir 4_check_setup.rpt]
check_setup -verbose > $report_file
set report [open $report_file]
set findings [string trim [read $report]]
close $report

# The spare flops have their clock pins on a tie cell until a change list takes them, so they alone may be
# listed as unclocked.
set spare_clocks [regexp -all -line {^\s+spare_\S+/CLK$} $findings]
regsub -all -line {^\s+spare_\S+/CLK\n?} $findings {} findings
if {[regexp {There are (\d+) unclocked register/latch pins\.} $findings -> unclocked] && $unclocked == $spare_clocks} {
  regsub {Warning: There are \d+ unclocked register/latch pins\.\n?} $findings {} findings
}
set findings [string trim $findings]
if {$findings ne {}} {
  puts $findings
  error "check_setup is not clean, see $report_file"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density [setting place_density 0.65]
global_connect

# MACRO CHECK
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  # Macros stand on whole sites in x and on M4 tracks in y.
  if {([$box xMin] - [$core xMin]) % 54 != 0 || [$box yMin] % 48 != 0} {
    lappend faults "$name is off the site or M4 track grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
}

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "fault: $fault"
  }
  error "[llength $faults] macro or supply faults after global placement"
}
puts "global place: [llength $macros] macros legal, every supply pin connected"

estimate_parasitics -placement
report_clock_slack 4_global_place
save_stage 4_global_place
