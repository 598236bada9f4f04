source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains 0 to 6 share the clk_core registers and chain 7 holds the clk_fabric registers.
set core_chains 7
set column_width 3.0

proc pin_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return "NULL"
}

# CLOCK DOMAINS
# Registers are found by walking forward from the clock port through buffers, inverters and
# clock gates (CLK to GCLK) to the CLK pins that end the walk.
proc clocked_registers {port} {
  set registers {}
  set seen {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set gated [pin_of $inst GCLK]
      if {[[$iterm getMTerm] getName] eq "CLK" && $gated eq "NULL"} {
        dict set registers [$inst getName] 1
      } elseif {$gated ne "NULL"} {
        lappend queue [$gated getNet]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

set domain {}
foreach {port name} {clk_core core clk_fabric fabric} {
  foreach register [dict keys [clocked_registers $port]] {
    if {[dict exists $domain $register]} {
      error "$register is clocked from both clock ports"
    }
    dict set domain $register $name
  }
}

# SCAN CELLS
# A scan flop takes its scan input on SI; a flop with an asynchronous reset takes it on
# input A2 of the scan mux in front of D. Spare flops stay out of the chains.
set cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    set scan_input [pin_of $inst SI]
    set data [pin_of $inst D]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set mux "NULL"
    foreach iterm [[[pin_of $inst D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    if {$mux eq "NULL" || ![string match AO22* [[$mux getMaster] getName]]} {
      error "[$inst getName] has no scan mux"
    }
    set scan_input [pin_of $mux A2]
    set data [pin_of $mux B2]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) cannot be scanned"
  } else {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "$name is clocked from neither clock port"
  }
  lassign [$inst getLocation] x y
  dict set cells $name [dict create inst $inst scan_input $scan_input data $data \
    x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}] domain [dict get $domain $name]]
}

# SYNCHRONIZER FIRST STAGES
# A register is the first stage of a synchronizer when its D comes, through buffers and
# inverters only, from a register of the other domain or from a reset pin, or when it is a
# reset synchronizer's first stage: a register with an asynchronous reset and a tied D.
# No chain may end on one.
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set iterm [lindex $inputs 0]
    } else {
      return [list cell $inst]
    }
  }
}

set first_stages {}
dict for {name cell} $cells {
  lassign [source_of [dict get $cell data]] kind source
  if {$kind eq "port" && [string match rst_* $source]} {
    dict set first_stages $name 1
  } elseif {$kind eq "cell"} {
    set source_name [$source getName]
    set resettable [string match DFFASRHQN* [[[dict get $cell inst] getMaster] getName]]
    if {$resettable && [string match TIE* [[$source getMaster] getName]]} {
      dict set first_stages $name 1
    } elseif {[dict exists $domain $source_name] && [dict get $domain $source_name] ne [dict get $cell domain]} {
      dict set first_stages $name 1
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages: [dict keys $first_stages]"

# CHAIN ORDER
# Each chain covers a band of the core in columns that run up and down in turn, so that
# it starts and ends near the south edge, where the scan ports are.
proc serpentine {names} {
  global cells column_width
  if {[llength $names] == 0} {
    return {}
  }
  set xs [lmap name $names {dict get $cells $name x}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(ceil(($x_max - $x_min) / (2 * $column_width))))}]
  set width [expr {max(1e-3, ($x_max - $x_min) / $columns)}]
  set keyed {}
  foreach name $names {
    set cell [dict get $cells $name]
    set column [expr {min($columns - 1, int(([dict get $cell x] - $x_min) / $width))}]
    set y [dict get $cell y]
    if {$column % 2 == 1} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $name]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

set core_cells {}
set fabric_cells {}
dict for {name cell} $cells {
  if {[dict get $cell domain] eq "core"} {
    lappend core_cells [list [dict get $cell x] $name]
  } else {
    lappend fabric_cells $name
  }
}
set core_cells [lmap item [lsort -index 0 -real $core_cells] {lindex $item 1}]

set chains {}
set total [llength $core_cells]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_cells $first $last]]
}
lappend chains [serpentine $fabric_cells]

# A chain that would end on a first stage ends on the register before it instead.
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [dict exists $first_stages [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < 0 || [dict exists $first_stages [lindex $chain $end]]} {
    error "a chain holds only synchronizer first stages"
  }
  concat [lreplace $chain $end $end] [list [lindex $chain $end]]
}]

# STITCHING
# Each register's scan input leaves its own QN and joins the QN of the register before it.
# The scan_out port leaves its tie cell for the last register's QN.
proc output_net {name} {
  set net [[pin_of [dict get $::cells $name inst] QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${name}_scan_q]
    [pin_of [dict get $::cells $name inst] QN] connect $net
  }
  return $net
}

set chain_file [open [file join $flow_dir scan_chains.txt] w]
set index 0
foreach chain $chains {
  set domain_name [lindex {clk_core clk_fabric} [expr {$index == $core_chains}]]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} {
    error "scan port $index missing"
  }
  set previous $scan_in
  foreach name $chain {
    set scan_input [dict get $cells $name scan_input]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $name]
  }

  set tie_net [$scan_out_port getNet]
  $scan_out_port disconnect
  if {$tie_net ne "NULL"} {
    set loads [llength [$tie_net getBTerms]]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out_port connect $previous

  # Each SDFH and DFFASRHQN register drives QN, so every step along a chain inverts. Names are
  # written as the netlist spells them, without the database's escapes.
  set length [llength $chain]
  puts $chain_file "chain $index $domain_name length $length inverting [expr {$length % 2 ? "yes" : "no"}]"
  set position 0
  foreach name $chain {
    puts $chain_file "$index $position [string map {\\ {}} $name]"
    incr position
  }
  puts "scan: chain $index on $domain_name, $length registers, [expr {$length % 2 ? "inverting" : "not inverting"}]"
  incr index
}
close $chain_file

save_stage 5_stitched
write_verilog [file join $flow_dir 5_stitched.v]
