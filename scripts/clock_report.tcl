foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set report [open $report_file w]
set sections {}

proc line {section text} {
  puts $::report "$::corner $section $text"
  puts "$::corner $section $text"
  dict incr ::sections $section
}

# PARASITICS
# A routed layout is extracted with the platform's rules, a placed one is estimated. The timer sees
# the extraction only through a SPEF file.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Registers that capture a port's input or drive its output, through buffers and inverters only.
proc port_registers {pattern} {
  set registers {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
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
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && ![string match fakeram* $master]} {
          dict set registers [$inst getName] 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            set toward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$toward && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lmap name [dict keys $registers] {string map {\\ {}} $name}]
}

# TREE AND INSERTION
set port_groups {clk_core pix_* clk_fabric m_axis_*}
foreach clock_name {clk_core clk_fabric} {
  set arrivals {}
  set leaf_nets {}
  set macros {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      lappend macros [list [get_full_name $cell] [arrival $pin]]
      continue
    }
    dict set arrivals [get_full_name $cell] [arrival $pin]
    dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  if {[dict size $arrivals] == 0} {
    continue
  }
  set values [dict values $arrivals]
  set average [mean $values]
  set port_net [[[$block findBTerm $clock_name] getNet] getName]
  if {[dict size $leaf_nets] > 1 && ![dict exists $leaf_nets $port_net]} {
    line tree [format "%s %d registers on %d leaf nets" $clock_name [dict size $arrivals] [dict size $leaf_nets]]
  }
  line insertion [format "%s late arrival with derates min %.1f mean %.1f max %.1f ps, skew %.1f ps" $clock_name \
    [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

  # MACROS
  foreach macro $macros {
    lassign $macro name value
    line macros [format "%s %s %.1f ps, %+.1f ps from the mean" $clock_name $name $value [expr {$value - $average}]]
  }

  # PORT REGISTERS
  set worst 0.0
  set worst_name {}
  set count 0
  foreach name [port_registers [dict get $port_groups $clock_name]] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - $average}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    incr count
  }
  if {$count > 0} {
    line ports [format "%s %d port registers, farthest %+.1f ps from the mean at %s" $clock_name $count $worst $worst_name]
  }
}
close $report

# A report that lacks a tree, the insertion, the macros or the port registers fails.
set missing {}
foreach section {tree insertion macros ports} {
  if {![dict exists $sections $section]} {
    lappend missing $section
  }
}
if {[dict exists $sections tree] && [dict get $sections tree] < 2} {
  lappend missing "tree of each clock"
}
if {[dict exists $sections ports] && [dict get $sections ports] < 2} {
  lappend missing "port registers of each clock"
}
if {[llength $missing] > 0} {
  puts "clock report: missing [join $missing {, }] in $report_file"
  exit 1
}
puts "clock report: $report_file complete"
