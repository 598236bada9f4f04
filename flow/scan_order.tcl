# Sourced by cts.tcl once the trees stand. Each chain keeps its registers, its first and its last
# register, and the registers between are regrouped by the leaf net that clocks them. Placed by
# location alone, neighbours on a chain sat on different branches and every second scan link
# needed hold buffers.

proc iterm_named {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return "NULL"
}

# Driver of a net and the net it is found on, walking back through buffers.
proc buffered_driver {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[iterm_named [$driver getInst] A] getNet]
  }
  return [list "NULL" "NULL"]
}

proc from_scan_enable {iterm} {
  lassign [buffered_driver [$iterm getNet]] driver net
  if {$driver eq "NULL"} {
    return [expr {$net ne "NULL" && [$net getBTerms] ne {} && [[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
  }
  return 0
}

# A scan flip-flop takes the chain on SI. A flip-flop with an asynchronous reset takes it on the
# pin of its AO22 scan mux that scan_en does not drive, A2 unless timing repair swapped A1 and A2.
proc chain_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [iterm_named $inst SI]
  }
  lassign [buffered_driver [[iterm_named $inst D] getNet]] mux net
  if {$mux eq "NULL" || ![string match AO22* [[[$mux getInst] getMaster] getName]]} {
    error "[$inst getName] has no scan mux"
  }
  set mux [$mux getInst]
  if {[from_scan_enable [iterm_named $mux A2]]} {
    return [iterm_named $mux A1]
  }
  return [iterm_named $mux A2]
}

# CHAINS AS STITCHED
set chain_file [open [file join $flow_dir scan_chains.txt]]
set headers {}
set members {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) length (\d+)} $line -> index clock length]} {
    dict set headers $index [list $clock $length]
    dict set members $index {}
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
    dict lappend members $index $name
  }
}
close $chain_file

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "chain member $name not found"
  }
  return $inst
}

# CLOCK ARRIVALS
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# NEW ORDER
# Groups follow each other from the latest clocked leaf to the earliest, so that each link between
# leaves is captured no later than it launches. In the order of the old chain, links between leaves
# whose capture came a few ps later took over 150 hold buffers, since only a shared leaf takes the
# derate off the clock paths.
set moved 0
set order_file [open [file join $flow_dir 7_scan_chains.txt] w]
dict for {index names} $members {
  lassign [dict get $headers $index] clock length
  if {[llength $names] != $length} {
    error "chain $index lists [llength $names] registers, its header $length"
  }
  set groups {}
  foreach name [lrange $names 1 end-1] {
    set inst [find_register $name]
    set leaf [[[iterm_named $inst CLK] getNet] getName]
    dict lappend groups $leaf $name
  }
  set arrivals {}
  dict for {leaf group} $groups {
    set sum 0.0
    foreach name $group {
      set sum [expr {$sum + [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] arrival_min_rise]}]
    }
    lappend arrivals [list $leaf [expr {$sum / [llength $group]}]]
  }
  set order [list [lindex $names 0]]
  foreach item [lsort -real -decreasing -index 1 $arrivals] {
    lappend order {*}[dict get $groups [lindex $item 0]]
  }
  if {[llength $names] > 1} {
    lappend order [lindex $names end]
  }

  # Each register after the first takes its chain input from the register before it.
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [find_register [lindex $order $position]]
    set previous [find_register [lindex $order [expr {$position - 1}]]]
    set input [chain_input $inst]
    set source [[iterm_named $previous QN] getNet]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
  }

  puts $order_file "chain $index $clock length $length inverting [expr {$length % 2 ? "yes" : "no"}]"
  set position 0
  foreach name $order {
    puts $order_file "$index $position $name"
    incr position
  }
  puts "scan order: chain $index, [dict size $groups] leaf groups"
}
close $order_file

# Buffers that only fed the old scan links are left without loads and are removed. Spare buffers have no
# load by design and stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [iterm_named $inst Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan order: $moved scan links moved, $removed unloaded buffers removed"
