foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The placed picture shows blocks and cells alone, the routed one the
# signal routes too; neither shows the grid.
set options {}
if {![info exists ::env(SHOW_ROUTES)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
