source scripts/checks.tcl

open_database
time_layout

set first $::env(STAGE_FIRST)
set last $::env(STAGE_LAST)

# STAGE ENDPOINTS
set stage_pins [dict create]
foreach pin [all_registers -clock clk_pix -edge_triggered -data_pins] {
  if {![regexp {_s(\d\d)} [get_full_name [$pin instance]] -> stage]} continue
  if {[scan $stage %d] < $first || [scan $stage %d] > $last} continue
  dict lappend stage_pins $stage $pin
}
if {[dict size $stage_pins] == 0} {
  error "no register carries a stage number from $first to $last"
}

# WORST PATH OF EACH STAGE
# The data path starts at the launching clock pin and is split at every pin:
# an output pin ends a cell delay, clock-to-output included, and an input pin
# ends a wire delay. Fanout is the load count of each driven net.
proc late_clock_arrival {instance} {
  set pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk_pix \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk_pix arrival at [get_full_name $pin]"
  }
  return $late
}

proc path_makeup {end} {
  set cells 0
  set slvt 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set launch [late_clock_arrival [[$end startpoint] instance]]
  set previous $launch
  foreach point [$end points] {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
      incr cells
      set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
      if {[string match *_SL $master]} {
        incr slvt
      }
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      set fanout [expr {max($fanout, $loads)}]
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list $launch $cells $slvt $cell_delay $wire_delay $fanout]
}

say [format "Worst path of each clk_pix stage at SS, %s, %s" $::clocks $::wires]
say [format "%-5s %8s %8s %8s %6s %5s %5s %9s %9s %6s  %s" \
  stage slack launch capture crpr cells slvt cell_ps wire_ps fanout "start -> end"]
for {set number $first} {$number <= $last} {incr number} {
  set stage [format %02d $number]
  if {![dict exists $stage_pins $stage]} continue
  set ends [find_timing_paths -to [dict get $stage_pins $stage] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "s$stage has no timed path"
  }
  set end [lindex $ends 0]
  lassign [path_makeup $end] launch cells slvt cell_delay wire_delay fanout
  say [format "s%-4s %8.1f %8.1f %8.1f %6.1f %5d %5d %9.1f %9.1f %6d  %s -> %s" $stage \
    [ps [$end slack]] $launch [ps [$end target_clk_delay]] [ps [$end crpr]] \
    $cells $slvt $cell_delay $wire_delay $fanout \
    [get_full_name [[$end startpoint] instance]] [get_full_name [[$end endpoint] instance]]]
}

finish
