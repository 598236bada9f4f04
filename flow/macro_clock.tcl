# MACRO CLOCK TAPS
# The fakeram views hold every input 50 ps past the clock edge. A macro clocked with the registers
# that drive it took two to four hold buffers on each input pin at FF, so each macro clock buffer
# climbs its branch of the tree until the macro is clocked early enough. The paths into the macros
# keep more than 500 ps of setup at SS, and the read paths gain what the inputs give up.
set ::clock_tree_built 1
read_mode_constraints
unset_timing_derate

set register_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_clock_pins $pin
  }
}

proc macro_offsets {clock_pin} {
  estimate_parasitics -placement
  set late 0.0
  set early 0.0
  foreach pin $::register_clock_pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $::register_clock_pins]
  return [list [expr {[get_property $clock_pin arrival_max_rise] - $late / $count}] \
    [expr {[get_property $clock_pin arrival_min_rise] - $early / $count}] [get_property $clock_pin slew_max]]
}

# Offsets are read on the placement without derates, against the mean of the register tree. At 25 ps
# every macro climbed to the root net, whose load then made the whole tree 11 ps later; at 15 ps the
# nearer macros stop on the level-one nets and the tree's mean stays where it was.
set target -15.0
set clock_port_net [[$block findBTerm clk_core] getNet]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set buffer_net [[$inst findITerm clk] getNet]
  set clock_pin [get_pins -of_objects [get_nets [$buffer_net getName]] -filter "direction == input"]
  set buffer {}
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [$buffer findITerm A]

  # Nets above the buffer up to the clock pin's own, through tree buffers alone
  set taps {}
  set net [$input getNet]
  while {$net ne $clock_port_net} {
    lappend taps $net
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  # The lowest tap that reaches the target, or else the earliest
  set best {}
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    lassign [macro_offsets $clock_pin] slow fast slew
    puts [format "macro clock: %s from %s, %+.1f ps at SS and %+.1f ps at FF from the mean, slew %.1f ps" \
      $name [$tap getName] $slow $fast $slew]
    if {$best eq {} || $fast < [lindex $best 1]} {
      set best [list $tap $fast $slow]
    }
    if {$fast <= $target} {
      break
    }
  }
  lassign $best tap fast slow
  $input disconnect
  $input connect $tap
  puts [format "macro clock: %s on %s from %s, %+.1f ps at SS and %+.1f ps at FF from the mean" \
    $name [$buffer getName] [$tap getName] $slow $fast]
}
read_mode_constraints
