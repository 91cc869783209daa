read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and pins, and the routing layers named in PICTURE_LAYERS; the
# supply straps would hide the rest.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" [expr {$layer in $shown}]]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
if {[info exists ::env(PICTURE_HEATMAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_OUT)
