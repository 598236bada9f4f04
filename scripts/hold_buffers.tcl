foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# Hold repair names each buffer that it inserts after a fixed prefix and a serial number.
set pattern $::env(HOLD_PATTERN)
set report [open $::env(HOLD_REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

proc refuse {text} {
  puts "hold buffers: $text"
  exit 1
}

# STAGE OF EACH BUFFER
# A buffer belongs to the first stage whose DEF holds its name, or to the last stage if none does.
set stages {}
set first_stage {}
foreach {stage def} $::env(HOLD_STAGES) {
  if {![file readable $def]} {
    refuse "the DEF of stage $stage ($def) cannot be read"
  }
  set handle [open $def]
  set in_components 0
  set seen_components 0
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
      set seen_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name] && [string match $pattern $name]} {
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
      incr count
    }
  }
  close $handle
  if {!$seen_components} {
    refuse "the DEF of stage $stage ($def) has no COMPONENTS section"
  }
  lappend stages $stage
  puts "hold buffers: $count named $pattern in $def"
}
set last_stage $::env(HOLD_LAST_STAGE)
lappend stages $last_stage

# NETLIST WALKS
proc lib_cell {inst} {
  return [get_lib_cells -quiet */[[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  set cell [lib_cell $inst]
  return [expr {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins that a buffer finally feeds, through any buffers and inverters after it.
proc end_pins {inst} {
  set ends {}
  set nets [list [output_net $inst]]
  set visited {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [output_net $load]
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# The input port behind a buffer, through buffers, inverters and the scan multiplexers in front
# of registers with an asynchronous reset, or nothing. Behind a multiplexer the functional port
# comes first, then a scan input, and scan_en is no source.
proc source_port {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne {} && [string match *_scan_mux [$driver getName]]} {
      set ports {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set port [source_port [$iterm getNet]]
          if {$port ne {} && $port ne "scan_en"} {
            lappend ports $port
          }
        }
      }
      set functional [lsearch -inline -not $ports scan_*]
      return [expr {$functional ne {} ? $functional : [lindex $ports 0]}]
    }
    if {$driver eq {} || ![is_buffer $driver]} {
      return {}
    }
    set net [input_net $driver]
  }
  return {}
}

# CLASSES
set classes {"pixel inputs" "other input ports" "macro inputs" "scan links" "other"}

proc classify {inst} {
  set ends [end_pins $inst]
  if {[llength $ends] == 0} {
    return {}
  }
  set found {}
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      dict set found other "port $object"
      continue
    }
    set load [$object getInst]
    set master [$load getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      dict set found "macro inputs" [$master getName]
    } elseif {$pin eq "SI" && [$load findITerm CLK] ne "NULL"} {
      dict set found "scan links" SI
    } else {
      dict set found other "[$master getName]/$pin"
    }
  }
  set port [source_port [input_net $inst]]
  if {$port ne {} && ![dict exists $found "macro inputs"] && ![dict exists $found "scan links"]} {
    set class [expr {[string match pix_* $port] ? "pixel inputs" : "other input ports"}]
    return [list $class [regsub {\[[0-9]+\]$} $port {[*]}] [llength $ends]]
  }
  foreach class $::classes {
    if {[dict exists $found $class]} {
      return [list $class [dict get $found $class] [llength $ends]]
    }
  }
}

set counts {}
set details {}
set shared 0
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $pattern $name]} {
    continue
  }
  if {![is_buffer $inst]} {
    refuse "$name ([[$inst getMaster] getName]) matches $pattern but is no buffer"
  }
  set result [classify $inst]
  if {$result eq {}} {
    refuse "$name feeds no pin"
  }
  lassign $result class detail ends
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $last_stage}]
  dict incr counts "$class,$stage"
  dict incr counts "$class,total"
  dict incr counts "total,$stage"
  dict incr details "$class,$detail"
  if {$ends > 1} {
    incr shared
  }
  incr total
}
if {$total == 0} {
  refuse "no instance of [$block getName] is named $pattern"
}

# Names that a stage DEF holds and the layout lacks were removed by a later repair.
set removed 0
dict for {name stage} $first_stage {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# TABLE
say "hold buffers in $::env(HOLD_DEF), named $pattern"
set header [format "%-20s" class]
foreach stage $stages {
  append header [format " %13s" $stage]
}
say "$header [format %7s total]"
foreach class [concat $classes total] {
  set row [format "%-20s" $class]
  set sum 0
  foreach stage $stages {
    set value [expr {[dict exists $counts "$class,$stage"] ? [dict get $counts "$class,$stage"] : 0}]
    append row [format " %13d" $value]
    incr sum $value
  }
  say "$row [format %7d $sum]"
}
say "buffers feeding more than one pin: $shared"
say "buffers of the stage DEFs missing from this layout: $removed"

# DETAILS
# The ports of the port classes, and the most frequent masters and pins of the other classes.
foreach class $classes {
  set rows {}
  dict for {key value} $details {
    if {[string first "$class," $key] == 0} {
      lappend rows [list [string range $key [string length "$class,"] end] $value]
    }
  }
  set rows [lsort -integer -decreasing -index 1 $rows]
  foreach row [lrange $rows 0 7] {
    say [format "  %-18s %6d  %s" $class [lindex $row 1] [lindex $row 0]]
  }
  if {[llength $rows] > 8} {
    say [format "  %-18s %6s  %d more" $class "" [expr {[llength $rows] - 8}]]
  }
}
close $report

# LIMIT
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
  if {$total > $::env(HOLD_LIMIT)} {
    refuse "$total hold buffers, more than the limit of $::env(HOLD_LIMIT)"
  }
  puts "hold buffers: $total, within the limit of $::env(HOLD_LIMIT)"
}
