source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 repeats every 2.7 um per rail, half the platform's pitch, so that rails cut short beside a
# macro still end near a strap. M6 and M8 both run east to west, so M7 straps join them.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.4 -pitch 10.8 -offset 1.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing of the rule deck, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Macro supply pins run on M4, under the core grid's M5 straps.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

# BUMP POINTS
# The package bumps stand in rows 50 um apart, alternating VDD and VSS every 25 um along a row,
# so each rail's bumps are 50 um apart. Each point is moved onto the nearest M9 strap of its net.
set bump_pitch 50.0
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc strap_centres {net_name layer_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  return $centres
}

set toml [open [file join $flow_dir bumps.toml] w]
foreach net {VDD VSS} {
  set straps [strap_centres $net M9]
  set vsrc [open [file join $flow_dir bumps_$net.vsrc] w]
  set points {}
  for {set column -8} {$column <= 8} {incr column} {
    if {($column % 2 != 0) != ($net eq "VDD")} {
      continue
    }
    for {set row -4} {$row <= 4} {incr row} {
      set x [expr {$die_x + ($column + 0.5) * $bump_pitch / 2}]
      set y [expr {$die_y + $row * $bump_pitch}]
      if {$x < 0 || $x > $die_w || $y < 0 || $y > $die_h} {
        continue
      }
      set best {}
      foreach strap $straps {
        lassign $strap sx sy0 sy1
        if {$y >= $sy0 && $y <= $sy1 && ($best eq {} || abs($sx - $x) < abs([lindex $best 0] - $x))} {
          set best [list $sx $y]
        }
      }
      if {$best eq {}} {
        error "no M9 strap of $net under the bump at $x $y"
      }
      lappend points [format {["M9", %.3f, %.3f]} {*}$best]
      puts $vsrc [format {%.3f, %.3f, 1.6, %s} {*}$best [expr {$net eq "VDD" ? 0.7 : 0.0}]]
    }
  }
  close $vsrc
  puts "pdn: [llength $points] bump points on $net"
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
