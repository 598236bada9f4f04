# PATH CLASSES
# Worst setup path of each class of the plan's timing budgets, found by port, macro and
# register names. A class that matches no path is reported as such.
set line_buffers [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
set staging [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set path_classes [list \
  "pixel inputs" [list -from [get_ports -quiet pix_*]] \
  "pixel ready" [list -to [get_ports -quiet pix_ready]] \
  "line-buffer reads" [list -from $line_buffers] \
  "line-buffer writes" [list -to $line_buffers] \
  "band statistics" [list -to [get_cells -quiet *band_stats*]] \
  "packer loop" [list -from [get_cells -quiet *bit_packer*] -to [get_cells -quiet *bit_packer*]] \
  "staging writes" [list -to $staging] \
  "staging reads" [list -from $staging] \
  "output stream" [list -to [get_ports -quiet m_axis_*]] \
  "crossing" [list -from [get_clocks clk_core] -to [get_clocks clk_fabric]] \
  "crossing back" [list -from [get_clocks clk_fabric] -to [get_clocks clk_core]] \
]

set path_report [file join $flow_dir path_classes.rpt]
set summary [open [file join $flow_dir path_classes.txt] w]
file delete $path_report
foreach {class options} $path_classes {
  set matched 1
  foreach {flag objects} $options {
    if {[llength $objects] == 0} {
      set matched 0
    }
  }
  set paths {}
  if {$matched} {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    set line [format "%-20s no path" $class]
  } else {
    set path [lindex $paths 0]
    set line [format "%-20s %8.1f ps  %s -> %s" $class [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$options -path_delay max -group_path_count 1 -fields {fanout cap slew} >> $path_report
  }
  puts "path class: $line"
  puts $summary $line
}
close $summary
