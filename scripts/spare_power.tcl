foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(SPARE_DEF)

# LEAKAGE
# The spares' inputs sit on tie cells, and the timer carries their constants to each input, so every cell's
# leakage is taken in its tied state without constraints.
set spares [get_cells -quiet spare_c*]
if {$spares eq {}} {
  error "spare power: no spare cells in $::env(SPARE_DEF)"
}
report_power -instances $spares -digits 6 > $::env(SPARE_POWER)
puts "spare power: [llength $spares] spare cells in $::env(SPARE_POWER)"
