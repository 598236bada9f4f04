set_thread_count $::env(THREADS)
set corner $::env(TOP_CORNER)
set delay $::env(TOP_DELAY)

# DESIGN
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design fbc_four
source $::env(TOP_INSERTION)
read_sdc $::env(TOP_SDC)

# SAMPLE PATHS
report_checks -path_delay $delay -group_path_count 3 -fields {slew cap input_pins} -digits 2
report_checks -path_delay $delay -through [get_pins u_fbc_0/pix_valid] -fields {slew cap input_pins} -digits 2
report_checks -path_delay $delay -through [get_pins u_fbc_0/pix_ready] -fields {slew cap input_pins} -digits 2
report_checks -path_delay $delay -through [get_pins u_fbc_0/rst_core_n] -group_path_count 4 -fields {slew cap input_pins} -digits 2

# PORT SLACK
# Each pin of each instance gets the worst slack of the paths through it, or none where no path is timed.
set report [open $::env(TOP_REPORT) w]
foreach instance [get_cells u_fbc_*] {
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {$name in {clk_core clk_fabric}} {
      continue
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst none
    set clock none
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set clock [get_name [get_property $path endpoint_clock]]
      }
    }
    puts $report [join [list [get_name $instance] $name $direction $delay $worst $clock] "\t"]
  }
}
close $report
