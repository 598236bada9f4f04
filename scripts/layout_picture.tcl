foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Macros, pins and the placement density, with the supply grid and signal layers left out.
set options {}
foreach layer {M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
