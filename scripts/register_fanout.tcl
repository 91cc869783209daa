source scripts/checks.tcl

open_database

set limit $::env(FANOUT_LIMIT)

proc is_repeater {inst} {
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# SINKS OF EACH PIPELINE REGISTER
# Every input pin on the register's output net counts, and so does an output
# port. A buffer or inverter that placement repair put on the net counts as
# one sink, whatever it drives. The scan input (SI) of the next flop in the chain
# counts too, since it loads the same net; it is shown apart. Spare flops
# drive nothing and are left out.
set rows {}
set spares 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match $::env(SPARE_PREFIX)* $name]} {
    incr spares
    continue
  }
  if {![regexp {_s\d\d} $name]} continue
  set inst [sta::sta_to_db_inst $cell]
  set sinks 0
  set buffers 0
  set scan 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      incr sinks
      if {[[$sink getMTerm] getName] eq "SI"} {
        incr scan
      } elseif {[is_repeater [$sink getInst]]} {
        incr buffers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
  }
  lappend rows [list $sinks $buffers $scan $name]
}
if {[llength $rows] == 0} {
  error "no pipeline register (_sNN) found"
}

# WORST TEN
set rows [lsort -integer -decreasing -index 0 [lsort -index 3 $rows]]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
say "Register fanout of [llength $rows] pipeline registers, limit $limit sinks"
say [format "%6s %8s %5s  %s" sinks buffers scan register]
foreach row [lrange $rows 0 9] {
  say [format "%6d %8d %5d  %s" {*}$row]
}

lassign [lindex $rows 0] sinks buffers scan name
verdict [expr {$over == 0}] \
  "register fanout: worst $sinks sinks at $name; registers above $limit: $over; $spares spare flops excluded"

finish
