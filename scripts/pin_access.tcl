set_thread_count $::env(THREADS)
set work_dir $::env(PIN_ACCESS_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $work_dir

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

# TOP
# Four blocks stand side by side with a 20.16 um channel between them and the same margin to the top's edge. The
# channel is a whole number of M4 and M5 tracks, so that every block pin stays on a track of the top.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster fbc]
if {$master eq "NULL"} {
  error "pin access: the abstract has no block fbc"
}
set block_width [$master getWidth]
set block_height [$master getHeight]
set channel [expr {round(20.16 * $units)}]
set instances {u0 u1 u2 u3}
set die_width [expr {2 * $channel + [llength $instances] * $block_width + ([llength $instances] - 1) * $channel}]
set die_height [expr {2 * $channel + $block_height}]

set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend pins [list [$mterm getName] [$mterm getIoType]]
  }
}

set def_file [file join $work_dir top.def]
set def [open $def_file w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN fbc_quad ;"
puts $def "UNITS DISTANCE MICRONS $units ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $def "COMPONENTS [llength $instances] ;"
set x $channel
foreach instance $instances {
  puts $def "- $instance fbc + FIXED ( $x $channel ) N ;"
  incr x [expr {$block_width + $channel}]
}
puts $def "END COMPONENTS"

# Every signal pin of every instance gets a port of its own on the top's edge.
puts $def "PINS [expr {[llength $instances] * [llength $pins]}] ;"
foreach instance $instances {
  foreach pin $pins {
    lassign $pin name direction
    puts $def "- ${instance}_$name + NET ${instance}_$name + DIRECTION $direction + USE SIGNAL ;"
  }
}
puts $def "END PINS"
puts $def "NETS [expr {[llength $instances] * [llength $pins]}] ;"
foreach instance $instances {
  foreach pin $pins {
    set name [lindex $pin 0]
    puts $def "- ${instance}_$name ( PIN ${instance}_$name ) ( $instance $name ) + USE SIGNAL ;"
  }
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $def_file

# PORTS
source [file join $platform_dir openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ROUTE
set_routing_layers -signal M2-M9
global_route -verbose -congestion_report_file [file join $work_dir congestion.rpt]
set drc_report [file join $work_dir route.drc.rpt]
file delete -force $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M9 -output_drc $drc_report -verbose 1
write_def [file join $work_dir top_routed.def]

# RESULT
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
set nets [llength [$block getNets]]
puts "pin access: $nets nets to [llength $instances] blocks, [llength $unrouted] unrouted, $markers DRC markers"
foreach name [lrange $unrouted 0 9] {
  puts "pin access: $name is not routed"
}
if {[llength $unrouted] > 0 || $markers > 0 || $nets != [llength $instances] * [llength $pins]} {
  exit 1
}
