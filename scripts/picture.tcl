# layout picture of a DEF
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, since the rails and straps hide them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
