foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PIXEL_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set corner $::env(PIXEL_CORNER)
set report [open $::env(PIXEL_REPORT) w]
set lines 0

proc line {text} {
  puts $::report "$::corner $text"
  puts "$::corner $text"
  incr ::lines
}

proc refuse {text} {
  puts "pixel ports: $text"
  exit 1
}

# PARASITICS
# Only a routed layout is read. Estimates from a placed DEF price the clock wires at the
# platform's default layer, which puts the registers of a tree tens of picoseconds off.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  refuse "[file tail $::env(PIXEL_DEF)] has no routed wires"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(PIXEL_REPORT)].spef
write_spef $spef
read_spef $spef

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# PIXEL PORT REGISTERS
# Registers that capture a pix_ input or drive pix_ready, through buffers, inverters and the scan
# multiplexers that the layout puts in front of registers with an asynchronous reset.
set registers {}
set port_buffers {}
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
      if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] [$bterm getName]
      } elseif {[is_buffer $inst] || ($input && [string match *_scan_mux [$inst getName]])} {
        if {[string match $::env(HOLD_PATTERN) [$inst getName]]} {
          dict incr port_buffers [$bterm getName]
        }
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
if {[dict size $registers] == 0} {
  refuse "no register is reached from the pix_ ports"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc span {values} {
  return [format "min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$values] [mean $values] \
    [tcl::mathfunc::max {*}$values]]
}

# SLACK AND DATA DELAY
# With the constraints' derates. The input delays are 591 ps late and 0 early, so the data delay
# inside the block is the arrival at the data pin less that.
set setup {}
set hold {}
set delay_late {}
set delay_early {}
set buffers {}
set output_slack {}
dict for {name port} $registers {
  set data [get_pins -quiet [string map {\\ {}} $name]/D]
  if {$data eq {}} {
    refuse "$name has no data pin D"
  }
  if {$port eq "pix_ready"} {
    set output_slack [get_property [get_ports pix_ready] slack_max]
    set ready_setup [get_property $data slack_max]
    continue
  }
  lappend setup [get_property $data slack_max]
  lappend hold [get_property $data slack_min]
  lappend delay_late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall]) - 591}]
  lappend delay_early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
  lappend buffers [expr {[dict exists $port_buffers $port] ? [dict get $port_buffers $port] : 0}]
}
if {$output_slack eq {}} {
  refuse "the pix_ready register was not found"
}

# CLOCK ARRIVAL
# Without derates, against the mean over every register of clk_core, the macros left out.
unset_timing_derate
set tree {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend tree [get_property $pin arrival_max_rise]
  }
}
if {[llength $tree] == 0 || [tcl::mathfunc::max {*}$tree] <= 0.0} {
  refuse "clk_core has no clock tree"
}
set tree_mean [mean $tree]
set offsets {}
set ports {}
dict for {name port} $registers {
  set arrival [get_property [get_pins [string map {\\ {}} $name]/CLK] arrival_max_rise]
  lappend ports $arrival
  lappend offsets [expr {$arrival - $tree_mean}]
}

line [format "clk_core %d registers, arrival %s ps" [llength $tree] [span $tree]]
line [format "pixel registers %d, arrival %s ps, from the tree mean %s ps" [dict size $registers] [span $ports] \
  [span $offsets]]
line [format "pixel inputs %d, data delay early %s ps, late %s ps" [llength $setup] [span $delay_early] [span $delay_late]]
line [format "pixel inputs setup slack %s ps, hold slack %s ps" [span $setup] [span $hold]]
line [format "pixel inputs hold buffers %d, %s a register" [tcl::mathop::+ {*}$buffers] [span $buffers]]
line [format "pix_ready output setup slack %.1f ps, register data setup slack %.1f ps" $output_slack $ready_setup]
close $report
if {$lines != 6} {
  refuse "the report is incomplete"
}
