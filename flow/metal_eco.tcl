source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 10_eco.odb]
read_scene_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes
set rules [file join $platform_dir rcx_patterns.rules]

# METAL-ONLY ECO
# The routed layout of the ECO round is the base-layer layout. This stage makes the changes of one
# change list from spare cells alone: it takes free spares, moves connections and routes the nets
# that changed. It adds, removes, moves and resizes no cell, so every layer below the first metal
# stays as it is; the base-layer check compares both layouts. The list's format is given in the
# design specification, floorplan section, and in the comment at the head of each list.

# The master of each spare function, as the spare stage places it.
set functions {
  inv INVx2 buf BUFx4 delay HB1xp67 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 and3 AND3x1
  or3 OR3x1 ao21 AO21x1 xor2 XOR2x1 ao22 AO22x1 flop DFFASRHQNx1
}

# The lists run in the order given.
set list_files $::env(METAL_ECO_LIST)
foreach list_file $list_files {
  if {![file readable $list_file]} {
    error "metal eco: no change list $list_file"
  }
}

proc fail {message} {
  error "metal eco: $message"
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc location_of_iterm {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center_of [$iterm getInst]]
  }
  list $x $y
}

proc location_of_bterm {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The group of a spare, from its name.
proc group_of {inst} {
  if {![regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> group]} {
    fail "[$inst getName] is no spare"
  }
  return $group
}

# A spare is free while its output is open and each input is on a tie net of its own group.
proc is_free {inst} {
  set group [group_of $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ni [list ${group}_lo ${group}_hi]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# PLACES
# A port stands for the input of its own output buffer where the flow gave it one, else for the port.
proc port_sink {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "port $name is not connected"
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getBTerms]] == 1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [is_buffer [$iterm getInst]]} {
        return [list iterm [iterm_of [$iterm getInst] A]]
      }
    }
  }
  list bterm $bterm
}

proc pin_sink {spec} {
  if {![regexp {^(.+)/([^/]+)$} $spec -> inst_name pin]} {
    fail "cannot read pin $spec"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  list iterm [iterm_of $inst $pin]
}

proc sink_of {spec} {
  if {[regexp {^port:(.+)$} $spec -> name]} {
    return [port_sink $name]
  }
  if {[regexp {^pin:(.+)$} $spec -> name]} {
    return [pin_sink $name]
  }
  fail "cannot read place $spec"
}

proc sink_location {sink} {
  lassign $sink kind object
  if {$kind eq "iterm"} {
    return [location_of_iterm $object]
  }
  location_of_bterm $object
}

proc sink_net {sink} {
  [lindex $sink 1] getNet
}

proc sink_name {sink} {
  lassign $sink kind object
  if {$kind eq "iterm"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  $object getName
}

# SPARES
set taken {}
set handles {}

proc take_spare {handle function place} {
  if {![dict exists $::functions $function]} {
    fail "no spare function $function"
  }
  if {[dict exists $::handles $handle]} {
    fail "handle $handle is taken twice"
  }
  set master [dict get $::functions $function]_ASAP7_75t_L
  lassign [sink_location [sink_of $place]] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master ||
        [dict exists $::taken [$inst getName]] || ![is_free $inst]} {
      continue
    }
    lassign [center_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1] ||
        ($distance == [lindex $best 1] && [$inst getName] < [[lindex $best 0] getName])} {
      set best [list $inst $distance]
    }
  }
  if {$best eq {}} {
    fail "no free $function spare left for $handle"
  }
  lassign $best inst distance
  dict set ::taken [$inst getName] $handle
  dict set ::handles $handle $inst
  $inst setDoNotTouch 0
  lappend ::report_lines [format "take %s %s %s %.2f um from %s" $handle $function [$inst getName] \
    [expr {$distance / double($::dbu)}] $place]
}

proc handle_inst {handle} {
  if {![dict exists $::handles $handle]} {
    fail "handle $handle was never taken"
  }
  dict get $::handles $handle
}

# CONNECTIONS
set changed_nets {}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}

# Only a spare's tie connection may be removed from a spare.
proc free_pin {handle pin} {
  set inst [handle_inst $handle]
  set iterm [iterm_of $inst $pin]
  set net [$iterm getNet]
  set group [group_of $inst]
  if {$net eq "NULL" || [$net getName] ni [list ${group}_lo ${group}_hi]} {
    fail "$handle/$pin ([$inst getName]) is not on its group's tie net"
  }
  note_net $net
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
  return $iterm
}

proc output_pin {handle pin} {
  set inst [handle_inst $handle]
  set iterm [iterm_of $inst $pin]
  if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
    fail "$handle/$pin ([$inst getName]) is no open output"
  }
  return $iterm
}

# The net of an input port, or the net nearest to a point among the copies that its buffers make.
proc signal_net {port x y} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no connected port $port"
  }
  set queue [list [$bterm getNet]]
  set best {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [location_of_iterm $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![string match spare_* [$inst getName]]} {
        set output [[iterm_of $inst Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  if {$best eq {}} {
    return [$bterm getNet]
  }
  lindex $best 0
}

proc source_net {spec x y} {
  if {[regexp {^signal:(.+)$} $spec -> port]} {
    return [signal_net $port $x $y]
  }
  if {[regexp {^net:(.+)$} $spec -> name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name"
    }
    return $net
  }
  if {[regexp {^spare:([^/]+)/(.+)$} $spec -> handle pin]} {
    set iterm [iterm_of [handle_inst $handle] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block metal_eco_${handle}_$pin]
      $iterm connect $net
    }
    return $net
  }
  fail "cannot read source $spec"
}

# insert: the sink leaves its net for the spare's output, and the spare's input takes the net.
proc insert_spare {handle input output place} {
  set sink [sink_of $place]
  set net [sink_net $sink]
  if {$net eq "NULL"} {
    fail "[sink_name $sink] is not connected"
  }
  set input_iterm [free_pin $handle $input]
  set output_iterm [output_pin $handle $output]
  set new_net [odb::dbNet_create $::block metal_eco_${handle}_$output]
  if {$new_net eq "NULL"} {
    fail "net metal_eco_${handle}_$output exists"
  }
  lassign $sink kind object
  $object disconnect
  $input_iterm connect $net
  $output_iterm connect $new_net
  $object connect $new_net
  note_net $net
  note_net $new_net
  lappend ::report_lines "insert $handle $input [$net getName] $output [$new_net getName] before [sink_name $sink]"
}

# connect: a spare input leaves its tie for a source.
proc connect_spare {handle pin source} {
  set inst [handle_inst $handle]
  lassign [location_of_iterm [iterm_of $inst $pin]] x y
  set net [source_net $source $x $y]
  set iterm [free_pin $handle $pin]
  $iterm connect $net
  note_net $net
  lappend ::report_lines "connect $handle/$pin [$net getName] from $source"
}

# tie: the sink leaves its net for the tie net of that level in the nearest spare group, whose tie cell then
# drives one more pin. The old net keeps its driver and loses this load.
proc tie_sink {place level} {
  set sink [sink_of $place]
  lassign $sink kind object
  if {$kind ne "iterm" || ![$object isInputSignal]} {
    fail "$place is no cell input"
  }
  set net [sink_net $sink]
  if {$net eq "NULL"} {
    fail "[sink_name $sink] is not connected"
  }
  set master [dict get {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L} $level]
  lassign [sink_location $sink] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [center_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq {}} {
    fail "no spare tie cell $master"
  }
  lassign $best tie distance
  set tie_net [[iterm_of $tie [dict get {high H low L} $level]] getNet]
  if {$tie_net eq "NULL" || [$tie_net getName] ne "[group_of $tie]_[dict get {high hi low lo} $level]"} {
    fail "[$tie getName] does not drive its group's tie net"
  }
  $object disconnect
  $tie_net setDoNotTouch 0
  $object connect $tie_net
  $tie_net setDoNotTouch 1
  note_net $net
  note_net $tie_net
  lappend ::report_lines [format "tie %s %s to %s of %s %.2f um away" [sink_name $sink] [$net getName] \
    [$tie_net getName] [$tie getName] [expr {$distance / double($::dbu)}]]
}

# READ THE LISTS
# Every list is read before anything changes, so that a line that cannot be read changes nothing.
set commands {}
foreach list_file $list_files {
  set handle_file [open $list_file]
  set line_number 0
  set list_commands 0
  while {[gets $handle_file line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq {}} {
      continue
    }
    if {[regexp {^spare\s+(\S+)\s+(\S+)\s+near\s+(\S+)$} $line -> handle function place]} {
      lappend commands [list take_spare $handle $function $place]
    } elseif {[regexp {^insert\s+(\S+)\s+(\S+)\s+(\S+)\s+before\s+(\S+)$} $line -> handle input output place]} {
      lappend commands [list insert_spare $handle $input $output $place]
    } elseif {[regexp {^connect\s+(\S+)/(\S+)\s+(\S+)$} $line -> handle pin source]} {
      lappend commands [list connect_spare $handle $pin $source]
    } elseif {[regexp {^tie\s+(\S+)\s+(high|low)$} $line -> place level]} {
      lappend commands [list tie_sink $place $level]
    } else {
      close $handle_file
      fail "$list_file:$line_number: cannot read: $line"
    }
    incr list_commands
  }
  close $handle_file
  if {$list_commands == 0} {
    fail "$list_file holds no change"
  }
}

# A taken spare must drive something, and a taken flop must have a clock and must not keep its reset on the
# group's tie low, which holds it in reset. A flop without a reset takes its group's tie high net on RESETN.
proc check_taken {} {
  dict for {handle inst} $::handles {
    set driven 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driven 1
      }
    }
    if {!$driven} {
      fail "$handle ([$inst getName]) drives nothing"
    }
    if {[string match DFF* [[$inst getMaster] getName]]} {
      set group [group_of $inst]
      foreach {pin ties} [list CLK [list ${group}_lo ${group}_hi] RESETN [list ${group}_lo]] {
        set net [[iterm_of $inst $pin] getNet]
        if {$net eq "NULL" || [$net getName] in $ties} {
          fail "$handle ([$inst getName]) keeps $pin on its tie"
        }
      }
    }
  }
}

set instances_before [llength [$block getInsts]]
set report_lines {}

# CHANGE AND ROUTE
# The incremental global route follows the netlist changes; the wires of every changed net are
# removed, and the router lays them again. Fillers stay where they are.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
foreach command $commands {
  {*}$command
}
check_taken
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file join $flow_dir 11_metal_eco.drc.rpt] -verbose 1

if {[llength [$block getInsts]] != $instances_before} {
  fail "the instance count changed from $instances_before to [llength [$block getInsts]]"
}
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "net $name has no route"
  }
}
check_placement -verbose
puts "metal eco: [check_antennas -report_file [file join $flow_dir 11_antenna.rpt]] antenna violations"
save_stage 11_metal_eco
write_verilog [file join $flow_dir 11_metal_eco.v]

set report [open [file join $flow_dir 11_metal_eco.changes] w]
puts $report "# changes made from [join [lmap list_file $list_files {file tail $list_file}] {, }]"
foreach line $report_lines {
  puts $report $line
  puts "metal eco: $line"
}
puts $report "nets routed again: [lsort [dict keys $changed_nets]]"
close $report

# TIMING
# The changed layout must meet every timing and electrical check that the ECO round met; the
# stage makes no repair of its own, so a change that needs one names its spares in the list.
proc timing_violations {} {
  llength [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

proc electrical_violations {} {
  set report [file join $::flow_dir 11_electrical.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set handle [open $report]
  set count [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  return $count
}

extract_parasitics -for_timing -ext_model_file $rules
report_scene_slack 11_metal_eco
set timing [timing_violations]
set electrical [electrical_violations]
puts "metal eco: $timing timing and $electrical electrical violations after the changes"
if {$timing > 0 || $electrical > 0} {
  fail "the changes leave $timing timing and $electrical electrical violations"
}
