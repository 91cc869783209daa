source scripts/checks.tcl

open_database

# HOLD CELLS IN FRONT OF THE SRAMS
# Hold repair names its cells hold<N>. From each SRAM input pin the driver is
# followed back while it is such a cell, so a chain counts whole.
proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

set pins 0
set hold_cells [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq $::env(MACRO_CLOCK_PIN)} continue
    incr pins
    set source [driver $iterm]
    while {$source ne "" && [regexp {^hold[0-9]+$} [[$source getInst] getName]]} {
      set cell [$source getInst]
      dict set hold_cells [$cell getName] [[$cell getMaster] getName]
      set input ""
      foreach cell_pin [$cell getITerms] {
        if {[$cell_pin isInputSignal]} {
          set input $cell_pin
        }
      }
      set source [expr {$input eq "" ? "" : [driver $input]}]
    }
  }
}
if {$pins == 0} {
  error "no SRAM input pin in $::env(CHECK_DB)"
}

set total 0
foreach inst [[block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr total
  }
}
verdict [expr {[dict size $hold_cells] == 0}] [format \
  "hold cells on SRAM input nets: %d, over %d SRAM input pins (%d hold cells in the block)" \
  [dict size $hold_cells] $pins $total]
foreach name [lrange [lsort [dict keys $hold_cells]] 0 9] {
  say "  $name [dict get $hold_cells $name]"
}

finish
