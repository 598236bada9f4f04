source [file join $::env(FLOW_SOURCES) setup.tcl]
read_db $::env(LINKS_ODB)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_strict $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]
set hold_pattern $::env(HOLD_PATTERN)

proc refuse {text} {
  puts "scan links: $text"
  exit 1
}

proc iterm_named {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return "NULL"
}

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    refuse "chain member $name not found"
  }
  return $inst
}

# The chain input is SI on a scan flip-flop, else the input of the AO22 scan multiplexer ahead of D
# that the previous register reaches.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Walks back from a pin through buffers and the inverter pairs of repair to the previous register's QN, counting hold buffers.
proc link_buffers {pin source_net} {
  set net [$pin getNet]
  set buffers 0
  set steps 0
  while {$net ne $source_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] || [incr steps] > 64} {
      return -1
    }
    if {[string match $::hold_pattern [[$driver getInst] getName]]} {
      incr buffers
    }
    set net [[iterm_named [$driver getInst] A] getNet]
  }
  return $buffers
}

proc chain_pin {inst source_net} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [iterm_named $inst SI]
  }
  set mux [driver_of [[iterm_named $inst D] getNet]]
  while {$mux ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$mux getInst] getMaster] getName]]} {
    set mux [driver_of [[iterm_named [$mux getInst] A] getNet]]
  }
  if {$mux eq "NULL"} {
    refuse "[$inst getName] has no scan multiplexer"
  }
  foreach name {A1 A2 B1 B2} {
    set pin [iterm_named [$mux getInst] $name]
    if {$pin ne "NULL" && [link_buffers $pin $source_net] >= 0} {
      return $pin
    }
  }
  set detail {}
  foreach iterm [[$mux getInst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      set driver [driver_of $net]
      lappend detail "[[$iterm getMTerm] getName]<-[expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[[$driver getInst] getMaster] getName]"}]"
    }
  }
  refuse "[$inst getName] is not reached from [$source_net getName] through [[$mux getInst] getName] ([[[$mux getInst] getMaster] getName]: $detail)"
}

proc clock_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
  return [expr {[get_property $pin arrival_min_rise]}]
}

# LINKS
set chains [open $::env(LINKS_CHAINS)]
set out [open $::env(LINKS_TABLE) w]
puts $out "chain\tposition\tlaunch_leaf\tcapture_leaf\tlaunch_ps\tcapture_ps\tbuffers"
set previous {}
set links 0
set count {}
foreach kind {within between} {
  foreach figure {links buffers buffered} {
    dict set count $kind,$figure 0
  }
}
set skew_bins {}
while {[gets $chains line] >= 0} {
  if {[regexp {^chain } $line]} {
    set previous {}
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    refuse "unparsed chain line: $line"
  }
  set inst [find_register $name]
  if {$previous ne {}} {
    set source_net [[iterm_named $previous QN] getNet]
    set pin [chain_pin $inst $source_net]
    set buffers [link_buffers $pin $source_net]
    set launch_leaf [[[iterm_named $previous CLK] getNet] getName]
    set capture_leaf [[[iterm_named $inst CLK] getNet] getName]
    set launch [clock_arrival $previous]
    set capture [clock_arrival $inst]
    puts $out [join [list $chain $position $launch_leaf $capture_leaf [format %.1f $launch] [format %.1f $capture] \
      $buffers] \t]
    set kind [expr {$launch_leaf eq $capture_leaf ? "within" : "between"}]
    dict incr count $kind,links
    dict incr count $kind,buffers $buffers
    dict incr count $kind,buffered [expr {$buffers > 0}]
    if {$kind eq "between"} {
      set bin [expr {4 * int(floor(($capture - $launch) / 4.0))}]
      lassign [expr {[dict exists $skew_bins $bin] ? [dict get $skew_bins $bin] : {0 0 0}}] bin_links bin_buffered bin_buffers
      dict set skew_bins $bin [list [incr bin_links] [expr {$bin_buffered + ($buffers > 0)}] [expr {$bin_buffers + $buffers}]]
    }
    incr links
  }
  set previous $inst
}
close $out
if {$links == 0} {
  refuse "no chain links in $::env(LINKS_CHAINS)"
}

# SUMMARY
# Links within one leaf and links between leaves, and the latter by the capture clock's lead over
# the launch clock at FF.
set report [open $::env(LINKS_REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
say "scan links in $::env(LINKS_ODB), chains of $::env(LINKS_CHAINS)"
say [format "%-28s %7s %9s %9s" kind links buffered buffers]
foreach kind {within between} {
  say [format "%-28s %7d %9d %9d" "$kind leaves" [dict get $count $kind,links] [dict get $count $kind,buffered] \
    [dict get $count $kind,buffers]]
}
foreach bin [lsort -integer [dict keys $skew_bins]] {
  lassign [dict get $skew_bins $bin] bin_links bin_buffered bin_buffers
  say [format "%-28s %7d %9d %9d" "  capture [expr {$bin}] to [expr {$bin + 4}] ps later" $bin_links $bin_buffered $bin_buffers]
}
close $report
