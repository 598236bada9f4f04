foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  incr ::faults
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
set halo 2.0
set min_row 14.0
# The final revision's layout names its own target of 52% through UTILIZATION_TARGET.
set utilization_target 48.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set utilization_target $::env(UTILIZATION_TARGET)
}
set utilization_limit 52.0
set flush 0.1
set top_signal_layer M7
set chain_count 8

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {[$die dx] / double([$die dy])}]
if {abs($die_ratio - 1.5) > 0.005} {
  fault [format "die aspect %.3f, not 3:2" $die_ratio]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $die_ratio]
}

# MACROS
set line_buffers {}
set staging {}
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram_256x64 { lappend line_buffers [$inst getName] }
      fakeram_256x128 { lappend staging [$inst getName] }
      default { fault "unexpected macro [$inst getName]" }
    }
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set line_buffers [lmap name [lsort -dictionary $line_buffers] {$block findInst $name}]
set staging [lmap name [lsort -dictionary $staging] {$block findInst $name}]
if {[llength $line_buffers] != 8 || [llength $staging] != 2} {
  fault "found [llength $line_buffers] line buffers and [llength $staging] staging macros, expected 8 and 2"
}

proc near {a b} {
  return [expr {abs($a - $b) <= $::flush * $::dbu}]
}

foreach inst [concat $line_buffers $staging] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "$name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box yMin] % 48 != 0} {
    fault "$name is off the M4 track grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
}

# Line buffers: set A (0 to 3) flush north, set B (4 to 7) flush south, from the west edge as
# facing pairs MY then R0, with a pin channel inside each pair and the pairs back to back.
foreach set_index {0 1} {
  set row [lrange $line_buffers [expr {4 * $set_index}] [expr {4 * $set_index + 3}]]
  set edge [lindex {north south} $set_index]
  set previous {}
  set position 0
  foreach inst $row {
    set name [$inst getName]
    set box [$inst getBBox]
    set expected [lindex {MY R0 MY R0} $position]
    if {[$inst getOrient] ne $expected} {
      fault "line buffer [expr {4 * $set_index + $position}] ($name) is [$inst getOrient], expected $expected"
    }
    if {$edge eq "north" && ![near [$box yMax] [$core yMax]]} {
      fault "$name is not flush with the north edge"
    }
    if {$edge eq "south" && ![near [$box yMin] [$core yMin]]} {
      fault "$name is not flush with the south edge"
    }
    if {$position == 0 && ![near [$box xMin] [$core xMin]]} {
      fault "$name is not flush with the west edge"
    }
    if {$previous ne {}} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$position % 2 == 1 && ($gap < 4.0 || $gap >= $min_row)} {
        fault [format "pin channel before %s is %.2f um" $name $gap]
      }
      if {$position % 2 == 0 && ($gap < 0 || $gap > $flush)} {
        fault [format "pairs in the %s row are %.2f um apart, not back to back" $edge $gap]
      }
    }
    set previous $inst
    incr position
  }
}
pass "line-buffer rows checked"

# Staging: back to back on the north or south edge, western R0, eastern MY, with tapped rows
# between the eastern one and the east edge.
if {[llength $staging] == 2} {
  lassign $staging west east
  if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
    lassign $staging east west
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "R0"} {
    fault "western staging macro [$west getName] is [$west getOrient], expected R0"
  }
  if {[$east getOrient] ne "MY"} {
    fault "eastern staging macro [$east getName] is [$east getOrient], expected MY"
  }
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {$gap < 0 || $gap > $flush} {
    fault [format "staging macros are %.2f um apart, not back to back" $gap]
  }
  set north [expr {[near [$west_box yMax] [$core yMax]] && [near [$east_box yMax] [$core yMax]]}]
  set south [expr {[near [$west_box yMin] [$core yMin]] && [near [$east_box yMin] [$core yMin]]}]
  if {!$north && !$south} {
    fault "staging macros are not flush with the north or south edge"
  }
  set strip [expr {[um [expr {[$core xMax] - [$east_box xMax]}]] - $halo}]
  if {$strip < $min_row} {
    fault [format "row strip east of the staging macros is %.2f um" $strip]
  }
  pass [format "staging macros checked, east strip %.2f um" $strip]
}

# KEEP-OUTS
set macros [concat $line_buffers $staging]
set narrow 0
set halo_dbu [expr {round($halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row} {
    incr narrow
  }
  foreach inst $macros {
    set keep [[$inst getBBox] xMin]
    set macro_box [$inst getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_dbu && [$macro_box xMin] - $halo_dbu < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_dbu && [$macro_box yMin] - $halo_dbu < [$box yMax]} {
      fault "row [$row getName] lies inside the halo of [$inst getName]"
    }
  }
}
if {$narrow > 0} {
  fault "$narrow rows are narrower than $min_row um"
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
foreach left $macros {
  foreach right $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
    set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap > $flush && $gap < $min_row + 2 * $halo && $y1 > $y0} {
      set covered 0
      foreach box $blockages {
        if {[$box xMin] <= [$left_box xMax] && [$box xMax] >= [$right_box xMin] && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        fault "channel between [$left getName] and [$right getName] has no hard placement blockage"
      }
    }
  }
}
pass "halos and channel blockages checked"

# UTILIZATION
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set line [format "utilization %.1f%% (%d cells and taps, %.0f um2 over %.0f um2 free of macros), target about %.0f%%" \
  $utilization $cells [expr {$cell_area / double($dbu) / $dbu}] [expr {$free_area / $dbu / $dbu}] $utilization_target]
if {$utilization > $utilization_limit} {
  fault "$line, over $utilization_limit%"
} else {
  pass $line
}

# PIN SIDES
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      return none
    }
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
  }
  return none
}

proc centre_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set top_index [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  switch -glob $name {
    pix_* { set expected west }
    m_axis_* { set expected east }
    default { set expected south }
  }
  if {$side ne $expected} {
    fault "pin $name is on the $side edge, expected $expected"
    continue
  }
  lassign [centre_of $bterm] x y
  if {$expected eq "west" && ($y < [$die dy] / 3 || $y > 2 * [$die dy] / 3)} {
    fault "pin $name is outside the middle third of the west edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
        fault "pin $name is on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}
set clock_x [lindex [centre_of [$block findBTerm clk_core]] 0]
set fabric_x [lindex [centre_of [$block findBTerm clk_fabric]] 0]
if {abs($clock_x - [$die dx] / 2) > [$die dx] / 10} {
  fault "clk_core is not near the middle of the south edge"
}
if {$fabric_x <= $clock_x} {
  fault "clk_fabric is not east of clk_core"
}
foreach {reset clock} {rst_core_n clk_core rst_fabric_n clk_fabric} {
  set distance [expr {abs([lindex [centre_of [$block findBTerm $reset]] 0] - [lindex [centre_of [$block findBTerm $clock]] 0])}]
  if {[um $distance] > 5.0} {
    fault [format "%s is %.1f um from %s" $reset [um $distance] $clock]
  }
}
pass "pin sides checked"

# PIXEL PORT REGISTERS
# Registers that take a pix_ input or drive pix_ready, through buffers or the data input of a
# scan mux only, stand within 10 um of the west edge.
set far 0
set seen_registers 0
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
      set toward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$toward} {
        continue
      }
      set through [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      if {[string match AO22* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "B2"} {
        set through 1
      }
      if {$through} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && ($other ne $iterm) && ([$other isOutputSignal] || [$bterm getIoType] eq "OUTPUT") && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr seen_registers
        if {[um [expr {[[$inst getBBox] xMin] - [$die xMin]}]] > 10.0} {
          incr far
          fault [format "pixel port register %s stands %.1f um from the west edge" [$inst getName] \
            [um [expr {[[$inst getBBox] xMin] - [$die xMin]}]]]
        }
      }
    }
  }
}
if {$seen_registers == 0} {
  fault "no register found at the pixel ports"
} elseif {$far == 0} {
  pass "$seen_registers pixel port registers within 10 um of the west edge"
}

# ROUTING LAYERS
# Every layer range that the flow's scripts give the router must stay at or below M7, and no
# signal wire in the layout may lie above it.
set range_count 0
foreach script [glob -nocomplain [file join $::env(FLOW_SOURCES) *.tcl]] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
      foreach {flag range} $options {
        incr range_count
        lassign [split $range -] low high
        set low_layer [[$block getTech] findLayer $low]
        set high_layer [[$block getTech] findLayer $high]
        if {$low_layer eq "NULL" || $high_layer eq "NULL" || [$high_layer getRoutingLevel] > $top_index} {
          fault "[file tail $script] routes $flag on $range"
        }
      }
    }
  }
  close $handle
}
if {$range_count == 0} {
  fault "no set_routing_layers found in the flow"
}
# Signal wires of a routed DEF are read from its NETS section, since the database gives no
# shape list of a wire to Tcl.
set above {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
    lappend above [$layer getName]
  }
}
set handle [open $::env(CHECK_DEF)]
set def_text [read $handle]
close $handle
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start && [llength $above] > 0} {
  set nets_text [string range $def_text $nets_start $nets_end]
  set pattern "(ROUTED|NEW)\\s+([join $above |])\\s"
  set high_wires [regexp -all $pattern $nets_text]
  if {$high_wires > 0} {
    fault "$high_wires signal wire segments lie above $top_signal_layer"
  }
}
pass "routing layers checked ($range_count ranges in the flow)"

# SCAN CHAINS
proc pin_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Registers of a clock port, walking through buffers, inverters and clock gates.
proc clock_domain {port} {
  set registers {}
  set seen {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pin_of $inst GCLK] ne "NULL"} {
        lappend queue [[pin_of $inst GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set registers [$inst getName] 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Walks back from a net through buffers and inverters to the pin that drives it, and counts
# the inverters passed.
proc source_of {net} {
  set inverters 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "NULL" $net $inverters]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[pin_of [$driver getInst] A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[pin_of [$driver getInst] A] getNet]
      incr inverters
    } else {
      return [list $driver $net $inverters]
    }
  }
}

# Pin swapping in timing repair may exchange the scan mux's A1 and A2, or B1 and B2, so the chain
# and data inputs are the pins of each pair that scan_en does not reach.
proc from_scan_enable {iterm} {
  lassign [source_of [$iterm getNet]] driver net passed
  if {$driver ne "NULL" || $net eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0}]
}

proc mux_input {mux first second} {
  if {[from_scan_enable [pin_of $mux $first]]} {
    return [pin_of $mux $second]
  }
  return [pin_of $mux $first]
}

if {$::env(CHECK_SCAN)} {
  set domains [dict create clk_core [clock_domain clk_core] clk_fabric [clock_domain clk_fabric]]
  set scanned {}
  set lengths {}
  set chain_lines {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected [expr {$chain == $chain_count - 1 ? "clk_fabric" : "clk_core"}]
    set other [expr {$expected eq "clk_core" ? "clk_fabric" : "clk_core"}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || [$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
      fault "scan ports of chain $chain missing"
      continue
    }
    set order {}
    set inverters 0
    set reached 0
    lassign [source_of [$scan_out getNet]] driver net passed
    incr inverters $passed
    # From the metal-only ECO on, an AND of the chain's end and scan_en drives scan_out.
    if {$driver ne "NULL" && [string match AND2* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set chain_input [mux_input $gate A B]
      set enable_pin [expr {[[$chain_input getMTerm] getName] eq "A" ? "B" : "A"}]
      if {![from_scan_enable [pin_of $gate $enable_pin]]} {
        fault "scan_out\[$chain\] is driven by [$gate getName], which scan_en does not gate"
        continue
      }
      pass "scan_out\[$chain\] gated by scan_en at [$gate getName]"
      lassign [source_of [$chain_input getNet]] driver net passed
      incr inverters $passed
    }
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set next [pin_of $inst SI]
      } elseif {[string match DFFASRHQN* $master]} {
        set mux [lindex [source_of [[pin_of $inst D] getNet]] 0]
        if {$mux eq "NULL" || ![string match AO22* [[[$mux getInst] getMaster] getName]]} {
          fault "[$inst getName] on chain $chain has no scan mux"
          break
        }
        set next [mux_input [$mux getInst] A2 A1]
      } else {
        fault "chain $chain passes through [$inst getName] ($master)"
        break
      }
      if {![dict exists [dict get $domains $expected] [$inst getName]]} {
        fault "chain $chain holds [$inst getName], which is not clocked by $expected"
      }
      if {[dict exists $scanned [$inst getName]]} {
        fault "[$inst getName] is on chain $chain twice or on two chains"
        break
      }
      dict set scanned [$inst getName] $chain
      if {[llength $order] == 0} {
        set last $inst
      }
      set order [linsert $order 0 [string map {\\ {}} [$inst getName]]]
      lassign [source_of [$next getNet]] driver net passed
      incr inverters $passed
    }
    if {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
      set reached 1
    }
    if {!$reached} {
      fault "chain $chain does not start at scan_in\[$chain\]"
    }

    # No chain may end on the first stage of a synchronizer: a register whose D comes from the
    # other domain or a reset pin, or a reset synchronizer's first stage with a tied D.
    if {[llength $order] > 0} {
      set resettable [string match DFFASRHQN* [[$last getMaster] getName]]
      set data_net [[pin_of $last D] getNet]
      set mux [lindex [source_of $data_net] 0]
      if {$resettable && $mux ne "NULL"} {
        set data_net [[mux_input [$mux getInst] B2 B1] getNet]
      }
      lassign [source_of $data_net] source net passed
      set first_stage 0
      if {$source eq "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[string match rst_* [$bterm getName]]} {
            set first_stage 1
          }
        }
      } elseif {[dict exists [dict get $domains $other] [[$source getInst] getName]]} {
        set first_stage 1
      } elseif {$resettable && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        set first_stage 1
      }
      if {$first_stage} {
        fault "chain $chain ends on the synchronizer first stage [$last getName]"
      }
    }
    set length [llength $order]
    set inverting [expr {($length + $inverters) % 2}]
    lappend lengths $length
    lappend chain_lines [list $chain $expected $length $inverting $order]
    pass "chain $chain on $expected, $length registers, [expr {$inverting ? "inverting" : "not inverting"}]"
  }

  set core_lengths [lrange $lengths 0 end-1]
  if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fault "clk_core chains are uneven: $core_lengths"
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFFASRHQN)} [[$inst getMaster] getName]] && ![dict exists $scanned [$inst getName]] &&
        ![string match spare_* [$inst getName]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    fault "$missing registers are on no chain"
  }

  # The chain file written by the flow must match the layout, order and inversion.
  if {[info exists ::env(CHAIN_FILE)] && $::env(CHAIN_FILE) ne ""} {
    set handle [open $::env(CHAIN_FILE)]
    set recorded {}
    set recorded_order {}
    foreach line [split [read $handle] \n] {
      if {[regexp {^chain (\d+) (\S+) length (\d+) inverting (yes|no)$} $line -> chain domain length inverting]} {
        dict set recorded $chain [list $domain $length [expr {$inverting eq "yes"}]]
        dict set recorded_order $chain {}
      } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend recorded_order $chain $name
      }
    }
    close $handle
    foreach item $chain_lines {
      lassign $item chain domain length inverting order
      if {![dict exists $recorded $chain]} {
        fault "chain file lacks chain $chain"
      } elseif {[dict get $recorded $chain] ne [list $domain $length $inverting] || [dict get $recorded_order $chain] ne $order} {
        fault "chain file differs from the layout on chain $chain"
      }
    }
    pass "chain file [file tail $::env(CHAIN_FILE)] compared"
  }
}

if {$faults > 0} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: passed"
