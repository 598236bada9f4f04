source [file join [file dirname [info script]] setup.tcl]

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design fbc
set block [ord::get_db_block]
set db [ord::get_db]

# FROZEN FLOORPLAN
# The die, rows, tracks, pins and placement blockages are read from the base revision's floorplan DEF. Only
# those sections are passed to the reader, because in floorplan mode it also rewires nets that the DEF names,
# and this netlist's nets are not the base's.
set base_def $::env(FLOORPLAN_INPUTS)
if {[llength $base_def] != 1 || ![file readable $base_def]} {
  error "floorplan: no readable base floorplan DEF in FLOORPLAN_INPUTS ($base_def)"
}
set handle [open $base_def]
set base_text [read $handle]
close $handle

set kept {}
set skipped_section {}
set components {}
set region_boxes {}
foreach line [split $base_text \n] {
  if {$skipped_section ne {}} {
    if {[regexp "^END $skipped_section\\s*$" $line]} {
      set skipped_section {}
    } elseif {$skipped_section eq "COMPONENTS"} {
      lappend components $line
    } elseif {$skipped_section eq "REGIONS"} {
      lappend region_boxes $line
    }
    continue
  }
  if {[regexp {^(REGIONS|COMPONENTS|NETS|SPECIALNETS|GROUPS)\s} $line -> section]} {
    set skipped_section $section
    continue
  }
  lappend kept $line
}
if {$skipped_section ne {}} {
  error "floorplan: $base_def ends inside its $skipped_section section"
}
set frozen_def [file join $flow_dir 1_frozen_floorplan.def]
set handle [open $frozen_def w]
puts -nonewline $handle [join $kept \n]
close $handle
read_def -floorplan_initialize $frozen_def

# PINS
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: the base floorplan places no pin for [join $unplaced {, }]"
}

# MACROS AND TAPS
# Macros take the base's location and orientation by instance name. The taps and end caps, which the base's
# tap step made, are copied with their names, so that both revisions have the same rows and taps.
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set macros 0
set taps 0
foreach line $components {
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
      $line -> name master_name status x y orientation]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no library cell $master_name for $name"
  }
  if {[$master isBlock]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan: the netlist has no macro $name of the base floorplan"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      error "floorplan: $name is [[$inst getMaster] getName] here and $master_name in the base floorplan"
    }
    incr macros
  } elseif {[regexp {\+\s+SOURCE\s+DIST} $line]} {
    if {[$block findInst $name] ne "NULL"} {
      error "floorplan: the netlist already has an instance $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setSourceType DIST
    incr taps
  } else {
    continue
  }
  $inst setOrient [dict get $orientations $orientation]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      error "floorplan: macro [$inst getName] has no place in the base floorplan"
    }
  }
}
if {$macros == 0 || $taps == 0} {
  error "floorplan: found $macros macros and $taps taps in $base_def"
}
puts "floorplan: $macros macros and $taps taps and end caps placed as in $base_def"

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT REGISTERS
# The fence of the pixel port registers is the base's. Its members are found again in this netlist, from the
# pix_ pins through buffers and inverters to the first register, as the base's floorplan found them.
if {[llength $region_boxes] != 1 || ![regexp {^\s*-\s+pixel_ports\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} \
    [lindex $region_boxes 0] -> x0 y0 x1 y1]} {
  error "floorplan: the base floorplan has no single pixel_ports region"
}
set region [odb::dbRegion_create $block pixel_ports]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region pixel_ports]
set pixel_registers 0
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
        incr pixel_registers
      }
    }
  }
}
puts "floorplan: $pixel_registers pixel port registers held at the west edge"

save_stage 1_floorplan
