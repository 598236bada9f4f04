proc iterm_named {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# PIXEL PORT REGISTERS
# Registers that capture a pix_ input or drive pix_ready, through buffers, inverters and the scan
# multiplexers in front of registers with an asynchronous reset.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[iterm_named $inst CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set port_registers [$inst getName] $inst
      } elseif {[is_buffer $inst] || ($input && [string match *_scan_mux [$inst getName]])} {
        foreach other [$inst getITerms] {
          set toward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$toward && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "port clock: no register is reached from the pix_ ports"
}

# NETS ABOVE THEIR LEAVES
# Each register's clock is traced back through buffers to the clk_core pin. Only the nets that
# every register shares can feed the new branch, and a register behind a clock gate would change
# its function on an ungated branch.
set clock_port_net [[$block findBTerm clk_core] getNet]
set shared {}
set old_nets {}
dict for {name inst} $port_registers {
  set net [[iterm_named $inst CLK] getNet]
  dict set old_nets $name $net
  set above {}
  while {$net ne $clock_port_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      error "port clock: $name is not clocked through buffers alone from clk_core"
    }
    set net [[iterm_named $driver A] getNet]
    lappend above [$net getName]
  }
  if {$shared eq {}} {
    set shared $above
  } else {
    set shared [lmap name $shared {if {$name ni $above} continue; set name}]
  }
}

# Every shared net but the clock pin's own, from the leaves up. A buffer on the pin's net would
# clock the registers about a whole insertion early.
set taps [lmap name [lrange $shared 0 end-1] {$block findNet $name}]
if {[llength $taps] == 0} {
  error "port clock: the registers share no net below the root buffer"
}

# BRANCH
# The registers move to a clock buffer of their own at their centroid. With a minimum input delay
# of 0, each picosecond of their insertion at FF costs about a picosecond of hold buffers on every
# pixel input, and those buffers take about twice as long at SS.
set sum_x 0
set sum_y 0
dict for {name inst} $port_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [dict size $port_registers]
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] port_clock_buffer]
set branch_net [odb::dbNet_create $block port_clock]
$branch_net setSigType CLOCK
[iterm_named $branch_buffer Y] connect $branch_net
$branch_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$branch_buffer setPlacementStatus PLACED
dict for {name inst} $port_registers {
  set clock_pin [iterm_named $inst CLK]
  $clock_pin disconnect
  $clock_pin connect $branch_net
}

# CANDIDATES
# Each tap net is tried with each size of buffer. Arrivals are read with propagated clocks and
# without derates: the late one is that of SS and the early one that of FF, each against the mean
# of every register of clk_core. The constraints are read again afterwards, derates included.
set ::clock_tree_built 1
read_mode_constraints
unset_timing_derate

set tree_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend tree_pins $pin
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ::offset_net port_clock
proc offsets {} {
  estimate_parasitics -placement
  set late {}
  set early {}
  foreach pin $::tree_pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set port_late {}
  set port_early {}
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $::offset_net] -filter "direction == input"] {
    lappend port_late [get_property $pin arrival_max_rise]
    lappend port_early [get_property $pin arrival_min_rise]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [expr {[mean $port_late] - [mean $late]}] [expr {[mean $port_early] - [mean $early]}] $slew]
}

# Port registers may lie 5% of the period from the tree's mean at every corner. The branch keeps
# 5 ps of that for what routing adds, and the tree's own slew aim at the registers.
set bound [expr {0.05 * [get_property [get_clocks clk_core] period] - [setting port_branch_bound 5.0]}]
set slew_limit 70.0
puts [format "port clock: %d registers, within %.1f ps of the mean" [dict size $port_registers] $bound]
set masters {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# A grade may also offer the branch behind a first buffer of its own at the same place (port_branch_pre), which
# gives delays between those of two tap levels, and may aim for the earliest branch at SS (port_branch_aim ss)
# where the pixel ready output's setup binds, in place of the earliest at FF.
set pre_masters [setting port_branch_pre {}]
set aim [setting port_branch_aim ff]
if {$aim ni {ss ff}} {
  error "port clock: port_branch_aim is $aim, not ss or ff"
}
set pre_buffer {}
if {[llength $pre_masters] > 0} {
  set pre_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pre_masters 0]] port_clock_pre_buffer]
  set pre_net [odb::dbNet_create $block port_clock_pre]
  $pre_net setSigType CLOCK
  [iterm_named $pre_buffer Y] connect $pre_net
  $pre_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $pre_buffer setPlacementStatus PLACED
}
set best {}
foreach tap $taps {
  foreach pre [concat {{}} $pre_masters] {
    set input [iterm_named $branch_buffer A]
    $input disconnect
    if {$pre eq {}} {
      $input connect $tap
    } else {
      $input connect $pre_net
      set pre_input [iterm_named $pre_buffer A]
      $pre_input disconnect
      $pre_input connect $tap
      $pre_buffer swapMaster [[ord::get_db] findMaster $pre]
    }
    foreach master $masters {
      $branch_buffer swapMaster [[ord::get_db] findMaster $master]
      lassign [offsets] slow fast slew
      set fits [expr {abs($slow) <= $bound && abs($fast) <= $bound && $slew <= $slew_limit}]
      puts [format "port clock: %s%s from %s, %+.1f ps at SS and %+.1f ps at FF from the mean, slew %.1f ps%s" \
        [expr {$pre eq {} ? "" : "$pre and "}] $master [$tap getName] $slow $fast $slew [expr {$fits ? "" : ", out of bounds"}]]
      set key [expr {$aim eq "ss" ? $slow : $fast}]
      if {$fits && ($best eq {} || $key < [lindex $best 4])} {
        set best [list $tap $master $fast $slow $key $pre]
      }
    }
  }
}

# CHOICE
# The earliest branch at FF within the bound at both corners. A tap at the leaves' own level always
# fits a sound tree, so a choice that finds none stops the stage.
if {$best eq {}} {
  error "port clock: no branch within $bound ps of the mean"
}
lassign $best tap master fast slow key pre
set input [iterm_named $branch_buffer A]
$input disconnect
if {$pre eq {}} {
  $input connect $tap
  if {$pre_buffer ne {}} {
    odb::dbInst_destroy $pre_buffer
    odb::dbNet_destroy $pre_net
  }
} else {
  $input connect $pre_net
  set pre_input [iterm_named $pre_buffer A]
  $pre_input disconnect
  $pre_input connect $tap
  $pre_buffer swapMaster [[ord::get_db] findMaster $pre]
}
$branch_buffer swapMaster [[ord::get_db] findMaster $master]
puts [format "port clock: %d registers on %s%s from %s, %+.1f ps at SS and %+.1f ps at FF from the mean" \
  $count [expr {$pre eq {} ? "" : "$pre and "}] $master [$tap getName] $slow $fast]

# OWN BRANCH
# A grade may give some of the port registers (port_branch_own, name patterns) a buffer of their own, chosen as
# above for their own arrival, since on the shared branch each sits a few ps from the branch's mean. At 833 ps the
# pixel ready register needs every picosecond of the bound.
set own_patterns [setting port_branch_own {}]
set own_registers {}
dict for {name inst} $port_registers {
  foreach pattern $own_patterns {
    if {[string match $pattern $name]} {
      dict set own_registers $name $inst
    }
  }
}
if {[llength $own_patterns] > 0 && [dict size $own_registers] == 0} {
  error "port clock: port_branch_own matches no port register"
}
if {[dict size $own_registers] > 0} {
  set own_count [dict size $own_registers]
  set own_x 0
  set own_y 0
  dict for {name inst} $own_registers {
    lassign [$inst getLocation] x y
    incr own_x $x
    incr own_y $y
  }
  set own_x [expr {$own_x / $own_count}]
  set own_y [expr {$own_y / $own_count}]
  set own_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] port_clock_own_buffer]
  set own_net [odb::dbNet_create $block port_clock_own]
  $own_net setSigType CLOCK
  [iterm_named $own_buffer Y] connect $own_net
  $own_buffer setLocation $own_x $own_y
  $own_buffer setPlacementStatus PLACED
  dict for {name inst} $own_registers {
    set clock_pin [iterm_named $inst CLK]
    $clock_pin disconnect
    $clock_pin connect $own_net
  }
  # The own branch may stand behind a chain of up to port_branch_own_pre_depth first buffers of one size, since the
  # tap levels above the register can lie further apart than one first buffer bridges.
  set own_depth [expr {[llength $pre_masters] > 0 ? [setting port_branch_own_pre_depth 1] : 0}]
  set own_chain {}
  for {set stage 1} {$stage <= $own_depth} {incr stage} {
    set pre [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pre_masters 0]] port_clock_own_pre_buffer_$stage]
    set pre_net [odb::dbNet_create $block port_clock_own_pre_$stage]
    $pre_net setSigType CLOCK
    [iterm_named $pre Y] connect $pre_net
    $pre setLocation $own_x $own_y
    $pre setPlacementStatus PLACED
    lappend own_chain [list $pre $pre_net]
  }

  # own_connect(tap, first buffer master or empty, chain length)
  proc own_connect {tap pre length} {
    set input [iterm_named $::own_buffer A]
    $input disconnect
    set source $tap
    set stage 0
    foreach link $::own_chain {
      lassign $link inst net
      set pre_input [iterm_named $inst A]
      $pre_input disconnect
      if {$pre ne {} && $stage < $length} {
        $pre_input connect $source
        $inst swapMaster [[ord::get_db] findMaster $pre]
        set source $net
      }
      incr stage
    }
    $input connect $source
  }

  set own_aim [setting port_branch_own_aim $aim]
  set ::offset_net port_clock_own
  set own_best {}
  foreach tap $taps {
    foreach pre [concat {{}} $pre_masters] {
      set lengths [expr {$pre eq {} ? {0} : [lmap length [lsearch -all [lrepeat $own_depth x] x] {expr {$length + 1}}]}]
      foreach length $lengths {
        own_connect $tap $pre $length
        set chain [expr {$pre eq {} ? "" : [string repeat "$pre and " $length]}]
        foreach master $masters {
          $own_buffer swapMaster [[ord::get_db] findMaster $master]
          lassign [offsets] slow fast slew
          set fits [expr {abs($slow) <= $bound && abs($fast) <= $bound && $slew <= $slew_limit}]
          puts [format "port clock: own branch %s%s from %s, %+.1f ps at SS and %+.1f ps at FF from the mean, slew %.1f ps%s" \
            $chain $master [$tap getName] $slow $fast $slew [expr {$fits ? "" : ", out of bounds"}]]
          set key [expr {$own_aim eq "ss" ? $slow : $fast}]
          if {$fits && ($own_best eq {} || $key < [lindex $own_best 4])} {
            set own_best [list $tap $master $fast $slow $key $pre $length]
          }
        }
      }
    }
  }
  if {$own_best eq {}} {
    error "port clock: no own branch within $bound ps of the mean"
  }
  lassign $own_best tap master fast slow key pre length
  own_connect $tap $pre $length
  set stage 0
  foreach link $own_chain {
    lassign $link inst net
    if {$stage >= $length} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    incr stage
  }
  $own_buffer swapMaster [[ord::get_db] findMaster $master]
  set ::offset_net port_clock
  lassign [offsets] shared_slow shared_fast shared_slew
  puts [format "port clock: %d registers on their own %s%s from %s, %+.1f ps at SS and %+.1f ps at FF from the mean;\
    the shared branch now %+.1f ps and %+.1f ps" $own_count [expr {$pre eq {} ? "" : [string repeat "$pre and " $length]}] \
    $master [$tap getName] $slow $fast $shared_slow $shared_fast]
  if {abs($shared_slow) > $bound || abs($shared_fast) > $bound} {
    error "port clock: the shared branch left the bound once the own branch was taken"
  }
}

# Leaf buffers that clocked only these registers are left without loads.
foreach net [lsort -unique [dict values $old_nets]] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    puts "port clock: [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
detailed_placement
global_connect
read_mode_constraints
