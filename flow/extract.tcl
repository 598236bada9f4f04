# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
# The kit's correlation file gives the via resistances, which its technology LEF lacks. It needs the units of a
# Liberty file, so the cell libraries are read although nothing is timed here.
set platform_dir $::env(PLATFORM_DIR)
source [file join $platform_dir setRC.tcl]
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
