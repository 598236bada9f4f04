source [file join [file dirname [info script]] setup.tcl]
read_db [file join $flow_dir 6_detail_place.odb]
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_constraints
set block [ord::get_db_block]

# POWER
# Cells switch at the default activity of 0.1 a cycle at the typical corner. The fakeram views
# carry no internal power, so each macro gets the specification's whole dynamic power.
set_power_activity -input -activity 0.1
set macro_power {fakeram_256x64 0.003 fakeram_256x128 0.005}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
estimate_parasitics -placement
report_power > [file join $flow_dir ir_power.rpt]

# STATIC DROP
# M8 and M9 have no resistance in the platform's settings, so they take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1e-10
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc [file join $flow_dir bumps_$net.vsrc] \
    -voltage_file [file join $flow_dir ir_$net.csv]
}
