# layout picture of a DEF
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the layers to hide, by default the rails and straps that cover the cells
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
  set hidden $::env(PICTURE_HIDE)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
