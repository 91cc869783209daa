read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and pins only: the supply straps would hide the placement.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1600 {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
