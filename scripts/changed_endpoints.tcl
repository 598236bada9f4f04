source [file join flow setup.tcl]

proc refuse {text} {
  puts "changed endpoints: $text"
  exit 1
}

# SESSION
# A layout timed as the metal-only ECO stage times it at its end, on extracted wires.
if {![file exists $::env(ENDPOINT_DB)]} {
  refuse "no layout $::env(ENDPOINT_DB)"
}
read_db $::env(ENDPOINT_DB)
read_scene_libraries
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints
define_timing_scenes
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set output [open $::env(ENDPOINT_OUTPUT) w]
puts $output "# $::env(ENDPOINT_DB)"

# WIRES
# Routed length of each named net, from its wire.
foreach name $::env(ENDPOINT_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $output [format "net %-24s absent" $name]
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  puts $output [format "net %-24s %8.2f um  %s" $name $length [join $pins " "]]
}

# PATHS
# The worst setup path at SS and hold path at FF through each gate, and into each register.
proc path_line {kind name delay scene paths} {
  if {$paths eq {}} {
    return [format "%-7s %-40s %-5s %-10s none" $kind $name $delay $scene]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  format "%-7s %-40s %-5s %-10s slack %8.1f ps  from %s to %s" $kind $name $delay $scene $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach gate $::env(ENDPOINT_GATES) {
  set pins [get_pins -quiet "$gate/*"]
  if {$pins eq {}} {
    refuse "no gate $gate"
  }
  foreach {delay scene} {max func_slow min func_fast} {
    set paths [find_timing_paths -through [get_pins $gate/Y] -path_delay $delay -scenes $scene -group_path_count 1]
    puts $output [path_line through $gate $delay $scene $paths]
  }
}
foreach register $::env(ENDPOINT_REGISTERS) {
  set pins [get_pins -quiet "$register/D"]
  if {$pins eq {}} {
    refuse "no register $register"
  }
  foreach {delay scene} {max func_slow min func_fast} {
    set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
    puts $output [path_line to $register $delay $scene $paths]
  }
}
close $output
