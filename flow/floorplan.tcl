source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# Core size in microns, a whole number of 0.054 um sites by 0.27 um rows, frozen at RTL freeze from the routed
# cell area of the base revision. The pins and macros below follow from it and are frozen with it.
set core_width 181.44
set core_height 120.96

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design fbc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE, ROWS AND TRACKS
# Margins are whole rows, sites and M4 tracks, and 2 x 3.24 = 3 x 2.16 keeps the die at the core's 3:2.
set margin_x 3.24
set margin_y 2.16
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Macros stand on whole sites in x and on M4 tracks in y, so that their M4 pins meet tracks.
set halo 2.0
set pin_channel 6.0
set row_strip 15.0
# Back-to-back macros keep at least the M4 spacing between their full-size obstructions, because
# snapping to sites otherwise leaves a sliver of 0.02 um that the router flags.
set back_gap 0.024
set site 0.054
set m4_pitch 0.048

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set line_buffers {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend line_buffers [$inst getName] }
    fakeram_256x128 { lappend staging [$inst getName] }
  }
}
set line_buffers [lsort -dictionary $line_buffers]
set staging [lsort -dictionary $staging]
if {[llength $line_buffers] != 8 || [llength $staging] != 2} {
  error "expected 8 fakeram_256x64 and 2 fakeram_256x128, found [llength $line_buffers] and [llength $staging]"
}

set line_buffer_master [[$block findInst [lindex $line_buffers 0]] getMaster]
set line_buffer_width [expr {[$line_buffer_master getWidth] / double($dbu)}]
set line_buffer_height [expr {[$line_buffer_master getHeight] / double($dbu)}]
set staging_master [[$block findInst [lindex $staging 0]] getMaster]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]

# Set A of the line buffers (0 to 3) lines the north edge and set B (4 to 7) the south edge, each
# from the west as two facing pairs (MY then R0) that stand back to back.
set row_y [list [snap_down [expr {$core_top - $line_buffer_height}] $m4_pitch] [snap_up $core_bottom $m4_pitch]]
foreach set_index {0 1} {
  set y [lindex $row_y $set_index]
  set x [snap_up $core_left $site]
  foreach position {0 1 2 3} {
    set name [lindex $line_buffers [expr {4 * $set_index + $position}]]
    if {$position % 2 == 0} {
      set orientation MY
    } else {
      set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    if {$position % 2 == 0} {
      set x [snap_up [expr {$x + $line_buffer_width + $pin_channel}] $site]
    } else {
      set x [snap_up [expr {$x + $line_buffer_width + $back_gap}] $site]
    }
  }
}

# The staging macros stand back to back against the north edge, the western one facing the
# packer and the eastern one facing a strip of tapped rows along the east edge.
set staging_y [snap_down [expr {$core_top - $staging_height}] $m4_pitch]
set east_x [snap_down [expr {$core_right - $row_strip - $halo - $staging_width}] $site]
set west_x [snap_down [expr {$east_x - $staging_width - $back_gap}] $site]
place_macro -macro_name [lindex $staging 0] -location [list $west_x $staging_y] -orientation R0 -exact
place_macro -macro_name [lindex $staging 1] -location [list $east_x $staging_y] -orientation MY -exact

set macros {}
foreach name [concat $line_buffers $staging] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  lappend macros $inst
}

# KEEP-OUTS
# Rows narrower than 14 um beside a macro get no taps, so such gaps are blocked and carry wires only.
set min_row 14.0
proc box_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set blocked 0
foreach left $macros {
  lassign [box_of $left] lx0 ly0 lx1 ly1
  foreach right $macros {
    lassign [box_of $right] rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    if {$gap > 0 && $gap < $min_row + 2 * $halo && $y1 > $y0} {
      create_blockage -region [list $lx1 $y0 $rx0 $y1]
      incr blocked
    }
  }
  set west_gap [expr {$lx0 - $core_left}]
  if {$west_gap > 0 && $west_gap < $min_row + $halo} {
    create_blockage -region [list $core_left $ly0 $lx0 $ly1]
    incr blocked
  }
  set east_gap [expr {$core_right - $lx1}]
  if {$east_gap > 0 && $east_gap < $min_row + $halo} {
    create_blockage -region [list $lx1 $ly0 $core_right $ly1]
    incr blocked
  }
}
puts "floorplan: $blocked placement blockages over narrow channels"

# PINS
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set middle_x [expr {$die_width / 2}]
set fabric_x [expr {($west_x + $east_x + $staging_width) / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$middle_x - 2}] 0] -force_to_die_boundary
place_pin -pin_name clk_fabric -layer M5 -location [list $fabric_x 0] -force_to_die_boundary
place_pin -pin_name rst_fabric_n -layer M5 -location [list [expr {$fabric_x - 2}] 0] -force_to_die_boundary

# The pixel pins enter between the line-buffer rows, inside the middle third of the west edge.
set pix_low [expr {max($die_height / 3, [lindex $row_y 1] + $line_buffer_height + $halo)}]
set pix_high [expr {min(2 * $die_height / 3, [lindex $row_y 0] - $halo)}]
set_io_pin_constraint -pin_names [ports_matching pix_*] -region left:$pix_low-$pix_high
set_io_pin_constraint -pin_names [ports_matching m_axis_*] -region right:*
set scan_low [expr {$middle_x + 4}]
set scan_high [expr {$fabric_x - 6}]
set_io_pin_constraint -pin_names [ports_matching scan_*] -region bottom:$scan_low-$scan_high
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# PORT REGISTERS
# The pixel capture registers and the pix_ready register are held within 10 um of the west
# edge, because the pixel budget leaves about 290 ps at the pins for the clock tree and the wire.
set port_margin 10.0
set region [odb::dbRegion_create $block pixel_ports]
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($pix_low * $dbu)}] \
  [expr {round($port_margin * $dbu)}] [expr {round($pix_high * $dbu)}]
set group [odb::dbGroup_create $region pixel_ports]
set pixel_registers {}
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set toward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$toward} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[regexp {^DFF} $master] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        lappend pixel_registers $inst
      }
    }
  }
}
puts "floorplan: [llength $pixel_registers] pixel port registers held at the west edge"

# ROUTING LAYERS
# M1 carries the cell pins and rails, so routing starts on M2, and nothing is routed above M7.
set_routing_layers -signal M2-M7 -clock M2-M7

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

save_stage 1_floorplan
