source flow/common.tcl

read_kit
read_verilog $::env(BUILD_DIR)/synth/synth.v
link_design $::env(DESIGN_NAME)
read_timing

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core holds the synthesized cells with room for scan, buffers, the clock
# tree and repair (FLOORPLAN_GROWTH), plus the SRAMs, at the target utilization.
# Rows come in pairs so that the top and bottom rails are alike.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(FLOORPLAN_SITE)]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $::env(FLOORPLAN_MARGIN)
set aspect $::env(FLOORPLAN_ASPECT)

# The die, with the margin round the core, has the aspect ratio, so the core
# height h solves aspect h^2 + 2 margin (aspect - 1) h = core target.
set core_target [expr {($::env(FLOORPLAN_GROWTH) * $cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set linear [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(sqrt($linear * $linear + 4 * $aspect * $core_target) - $linear) / (2 * $aspect)}]
set rows [expr {2 * round($height / $row_height / 2.0)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set derived [format "%.3f x %.3f um" $core_width $core_height]

# The outline was frozen with the RTL, so later changes of the synthesized area
# leave it as it is.
if {[info exists ::env(FLOORPLAN_ROWS)]} {
  set rows $::env(FLOORPLAN_ROWS)
  set sites $::env(FLOORPLAN_SITES)
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$core_width + 2 * $margin}]
}

initialize_floorplan -site $::env(FLOORPLAN_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

set summary [open [stage_dir floorplan]/floorplan.rpt w]
puts $summary [format "synthesized cell area   %10.1f um2" $cell_area]
puts $summary [format "SRAM area               %10.1f um2" $macro_area]
puts $summary [format "core target             %10.1f um2" $core_target]
puts $summary [format "core from the target    %s" $derived]
puts $summary [format "core                    %10.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $summary [format "die                     %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization at synthesis %9.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary

save_stage floorplan
