source scripts/checks.tcl

open_database
time_layout

set floor $::env(STAGE_FLOOR_PS)
set first $::env(STAGE_FIRST)
set last $::env(STAGE_LAST)

# STAGE REGISTERS
# The data pins of every clk_pix register whose name carries a stage number
# in the range. Paths are launched from clk_pix registers only, which leaves
# out the SRAM reads and the input ports.
set stage_pins [dict create]
foreach pin [all_registers -clock clk_pix -edge_triggered -data_pins] {
  if {![regexp {_s(\d\d)} [get_full_name [$pin instance]] -> stage]} continue
  if {[scan $stage %d] < $first || [scan $stage %d] > $last} continue
  dict lappend stage_pins $stage $pin
}

set launch {}
foreach pin [all_registers -clock clk_pix -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend launch $pin
}

# WORST PATH OF EACH STAGE
# A stage's figure is the arrival at its registers less the late clock arrival
# at the launching register, which makes it the same on ideal and propagated
# clocks. The clock arrival comes from report_arrival, because the source
# latency of a path end leaves out the tree and the arrival properties of a
# clock pin are wrong on ideal clocks.
proc late_clock_arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk_pix \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk_pix arrival at [get_full_name $pin]"
  }
  return $late
}

# Four paths per endpoint: on a built tree the worst-slack path need not be
# the longest once the launch latency is taken off.
if {[dict size $stage_pins] == 0} {
  error "no register carries a stage number from $first to $last"
}
set worst [dict create]
set latency [dict create]
set ends [find_timing_paths -from $launch -to [concat {*}[dict values $stage_pins]] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  regexp {_s(\d\d)} $pin -> stage
  set start [get_property $end startpoint]
  set register [get_full_name [$start instance]]
  if {![dict exists $latency $register]} {
    set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
    dict set latency $register [late_clock_arrival $clock_pin]
  }
  set arrival [expr {[ps [$end data_arrival_time]] - [dict get $latency $register]}]
  if {![dict exists $worst $stage] || $arrival > [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $arrival [get_full_name $start] $pin]
  }
}

# OPEN ITEMS
# A stage that signoff/pending lists with its figure, as "s03 (475 ps)",
# still fails; its line only names the item.
set open_items [dict create]
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {![regexp {^(\S+)} $line -> key]} continue
  foreach {match stage} [regexp -all -inline {\ms(\d\d) \(\d+ ps\)} $line] {
    dict set open_items $stage $key
  }
}
close $pending

# VERDICTS
say [format "Stage balance of clk_pix at SS, %s, %s, floor %s ps, stages s%02d to s%02d" \
  $::clocks $::wires $floor $first $last]
for {set number $first} {$number <= $last} {incr number} {
  set stage [format %02d $number]
  if {![dict exists $stage_pins $stage]} {
    verdict 0 "s$stage no register of this stage found"
    continue
  }
  if {![dict exists $worst $stage]} {
    verdict 0 "s$stage no timed path into its [llength [dict get $stage_pins $stage]] data pins"
    continue
  }
  lassign [dict get $worst $stage] arrival start end
  set note ""
  if {$arrival < $floor && [dict exists $open_items $stage]} {
    set note " (open item [dict get $open_items $stage])"
  }
  verdict [expr {$arrival >= $floor}] [format "s%s %6.1f ps  %s -> %s%s" $stage $arrival $start $end $note]
}

finish
