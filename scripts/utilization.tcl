source scripts/checks.tcl

open_database

set target [expr {100.0 * $::env(FLOORPLAN_UTILIZATION)}]
set high [expr {$target + $::env(UTILIZATION_ABOVE_PCT)}]
set low [expr {$target - $::env(UTILIZATION_BELOW_PCT)}]

# AREAS
# Cells, taps, buffers and the clock tree count with the SRAMs; fill and
# decap cells (LEF class CORE SPACER) do not. Spare cells count in full, as
# they take the same rows, and are also summed apart for the report.
set cell_area 0.0
set sram_area 0.0
set spare_area 0.0
set spares 0
foreach inst [[block] getInsts] {
  set class [master_class $inst]
  if {$class eq "CORE_SPACER"} continue
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0 || $cell_area <= 0} {
  error "no core or no cells in $::env(CHECK_DB)"
}

set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
verdict [expr {$utilization >= $low && $utilization <= $high}] [format \
  "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um; spares counted in full, %d cells of %.1f um2), planned %.0f%%, allowed %.0f%% to %.0f%%" \
  $utilization $cell_area $sram_area [microns [$core dx]] [microns [$core dy]] $spares $spare_area $target $low $high]

finish
