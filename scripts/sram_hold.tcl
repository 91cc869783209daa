source scripts/checks.tcl

open_database both

# TREE
if {![clock_tree_built clk_pix]} {
  verdict 0 "SRAM input hold: no built tree on clk_pix in $::env(CHECK_DB)"
  finish
}
time_layout
say "SRAM input hold at FF, functional mode, $::clocks, $::wires"

# SRAM INPUT PINS
# Unused write data bits of the fifth RGB SRAM are tied, so they have no path.
proc tied {inst terminal} {
  set net [[$inst findITerm $terminal] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match CORE_TIE* [[[$iterm getInst] getMaster] getType]]} {
      return 1
    }
  }
  return 0
}

set pins {}
set tied_pins 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[tied $inst [get_property $pin name]]} {
      incr tied_pins
    } else {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  error "no SRAM input pin in $::env(CHECK_DB)"
}
say "[llength $pins] SRAM input pins with a driver, $tied_pins tied to a constant"

# HOLD AT FF
# One path for each pin. A pin without a hold check would pass unseen, so the
# count of checked pins must equal the count of pins.
set ends [find_timing_paths -scenes fast -path_delay min -to $pins \
  -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
set checked [dict create]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $checked $pin] || $slack < [dict get $checked $pin]} {
    dict set checked $pin $slack
  }
}
if {[dict size $checked] != [llength $pins]} {
  error "[expr {[llength $pins] - [dict size $checked]}] of [llength $pins] SRAM input pins have no hold check at FF"
}

set worst_pin ""
set failing 0
dict for {pin slack} $checked {
  if {$slack < 0} {
    incr failing
  }
  if {$worst_pin eq "" || $slack < [dict get $checked $worst_pin]} {
    set worst_pin $pin
  }
}
set worst [dict get $checked $worst_pin]
verdict [expr {$worst >= 0}] [format \
  "SRAM input hold at FF before hold repair: worst %.1f ps at %s, %d of %d pins below 0" \
  $worst $worst_pin $failing [llength $pins]]

finish
