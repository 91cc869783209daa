source scripts/checks.tcl

open_database

set limit $::env(SLVT_LIMIT_PCT)

# CELL COUNT
# Standard cells only: the SRAMs, taps and the fill and decap cells (LEF
# class CORE SPACER) are left out, as in the placed cell count of the runs.
# Spare cells count like any other cell, so that the share is that of the
# placed rows.
set cells 0
set slvt 0
set spares 0
set spare_slvt 0
foreach inst [[block] getInsts] {
  set class [master_class $inst]
  if {![string match CORE* $class] || $class in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set is_slvt [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
  incr slvt $is_slvt
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spares
    incr spare_slvt $is_slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(CHECK_DB)"
}

set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $limit}] [format \
  "SLVT share: %.1f%% (%d of %d standard cells, counting the %d spare cells, %d of them SLVT), limit %s%%" \
  $share $slvt $cells $spares $spare_slvt $limit]

finish
