source flow/common.tcl

# FLAT TIMING, ONE MODE AND ONE CORNER A SESSION
# Either the chip, each instance on its hand-off netlist with its hand-off
# SPEF read under its instance path and the top's clock chains with their own
# SPEF, or one hand-off netlist alone with its SPEF and its own constraints.
# Inputs come from the environment (make flat-timing):
#   FLAT_LIBS      the kit's cells at the corner and the SRAM view
#   FLAT_NETLISTS  the chip netlist, if any, and the hand-off netlists
#   FLAT_TOP       the top module
#   FLAT_SPEFS     INSTANCE=FILE for each instance, or =FILE for a block alone
#   FLAT_TOP_SPEF  the SPEF of the top's own nets, if any
#   FLAT_SDC       the constraints
#   FLAT_PIN_SDC   port budgets that count from each instance's clock pin,
#                  read after the first port report, if any
#   FLAT_TRACE     the number of worst hold paths inside each instance to
#                  trace, or a file of endpoint and startpoint pairs
#   FLAT_OUT       the prefix of every report
#   FLAT_VIEWS     1 for the chip of timing views with the same clock chains:
#                  FLAT_LEFS gives their abstracts, FLAT_SDC counts the port
#                  budgets from each clock pin, and only the clock entry and
#                  the port paths are reported
set views [expr {[info exists ::env(FLAT_VIEWS)] && $::env(FLAT_VIEWS) eq "1"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$views} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
set out $::env(FLAT_OUT)

# CELLS BELOW EACH INSTANCE
# Every cell below each instance, fill and taps included, as its hand-off
# netlist lists them; "-" counts the top's own cells.
set file [open $out.cells w]
set counts [dict create]
foreach inst [[block] getInsts] {
  set path [split [$inst getName] /]
  set owner [expr {[llength $path] > 1 ? [lindex $path 0] : "-"}]
  dict incr counts $owner
}
dict for {owner count} $counts {
  puts $file "instance $owner $count"
}
close $file

# PARASITICS
# Each instance's extraction under its path, then the top's own wires. Every
# driver that the extraction leaves without parasitics is listed with the
# loads of its net, so that the report can tell an open output from a wire
# that was left out.
# The pins and ports that a pin's wire reaches across the hierarchy, as the
# timer sees them, leaving out the pin's own cell.
proc cell_name {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {$cell eq "" ? "" : [get_full_name $cell]}]
}
proc wire_loads {pin} {
  set owner [cell_name $pin]
  set count 0
  foreach other [get_fanout -from $pin -pin_levels 1] {
    if {$other eq $pin} continue
    if {$owner ne "" && [cell_name $other] eq $owner} continue
    set cell [get_cells -quiet -of_objects $other]
    if {$cell ne "" && [get_property $cell is_hierarchical]} continue
    incr count
  }
  return $count
}

foreach entry $::env(FLAT_SPEFS) {
  lassign [split $entry =] path spef
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$views} {
  set text ""
} else {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
}
set file [open $out.parasitics w]
set section ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [string map {" " _} $kind]
    puts $file "found $section $count"
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    set pin [get_ports -quiet $line]
  }
  if {$pin eq ""} {
    puts $file "driver $section $line unknown -"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    puts $file "driver $section $line open -"
    continue
  }
  puts $file "driver $section $line loads [wire_loads $pin]"
}
close $file

# CONSTRAINTS
# The port budgets count from the registers that the constraints name, the
# ones that sign-off took for each clock's mean arrival, or from a clock pin.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# Each input of a gate timed on its own, as sign-off times it (PNR_SIGNOFF_TIMING).
eval $::env(PNR_SIGNOFF_TIMING)

# UNCONSTRAINED ENDPOINTS
# Each one the timer lists, and for a port the loads of its wire: an input
# that the block leaves unread has none and ends no path.
set file [open $out.unconstrained w]
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set listed 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {There (is|are) (\d+) unconstrained endpoints?} $line -> verb count]} {
    puts $file "found $count"
    set listed 1
    continue
  }
  # Another warning of the same check, such as nets without parasitics,
  # which the parasitics report above judges.
  if {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $file "message $line"
    continue
  }
  set port [get_ports -quiet $line]
  if {$port ne ""} {
    puts $file "endpoint $line port [get_property $port direction] [wire_loads $port]"
  } elseif {[get_pins -quiet $line] ne ""} {
    puts $file "endpoint $line pin - -"
  } else {
    puts $file "unread $line"
  }
}
if {!$listed} {
  puts $file "found 0"
}
close $file

# CLOCKS
# Each clock's period, and the arrival and slew at the pin where it enters
# each block: the block's first clock buffer.
set file [open $out.clocks w]
foreach clock [all_clocks] {
  set source [lindex [$clock sources] 0]
  puts $file "clock [get_name $clock] [get_property $clock period] [get_full_name $source]"
}
proc arrival_and_slew {pin} {
  with_output_to_variable text {report_arrival $pin}
  set early -
  set late -
  regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return "$early $late [format %.2f [get_property $pin slew_max_rise]]"
}
foreach pin [get_pins -quiet {*_top2/Y clkbuf_0_clk_*/A */clkbuf_0_clk_*/A}] {
  puts $file "entry [get_full_name $pin] [arrival_and_slew $pin]"
}
close $file

# PORT PATHS
# The worst setup and hold slack of the paths from each input and to each
# output, clock ports aside, as in the view check.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc worst {ends far_end} {
  set found ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list [format %.2f $slack] [get_full_name [get_property $end $far_end]]]
    }
  }
  return [expr {$found eq "" ? {- -} : $found}]
}

proc write_ports {path clock_ports} {
  set file [open $path w]
  puts $file [format "%-28s %-9s %-5s %10s  %s" port direction side slack_ps other_end]
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    foreach side {max min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      puts $file [format "%-28s %-9s %-5s %10s  %s" $port input $side {*}[worst $ends endpoint]]
    }
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach side {max min} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      puts $file [format "%-28s %-9s %-5s %10s  %s" $port output $side {*}[worst $ends startpoint]]
    }
  }
  close $file
}

if {$views} {
  write_ports $out.pin.ports $clock_ports
  puts "flat timing: reports written to $out.*"
  exit
}

# EVERY ENDPOINT
# The worst path to each endpoint, max and min, with its startpoint and the
# kind of check.
proc write_ends {file side} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $file [format "end %s %.3f %s %s" $side $slack $endpoint $startpoint]
  }
}
set file [open $out.ends w]
write_ends $file max
write_ends $file min
puts $file "complete"
close $file

write_ports $out.ports $clock_ports

# TRACED HOLD PATHS
# For the worst hold paths inside each instance, or for the pairs given, the
# slack, the launch clock's early arrival at the startpoint's register, the
# capture clock's late arrival at the endpoint's register and the whole path.
proc clock_pin_arrival {pin side} {
  set inst [get_cells -of_objects [get_pins $pin]]
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$clock_pin ne ""} break
  }
  if {$clock_pin eq ""} {
    return -
  }
  with_output_to_variable text {report_arrival $clock_pin}
  if {[regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {$side eq "early" ? $early : $late}]
  }
  return -
}

set trace $::env(FLAT_TRACE)
set pairs {}
if {$trace eq "0"} {
  # nothing to trace
} elseif {[string is integer -strict $trace]} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set owner [lindex [split $endpoint /] 0]
    if {[llength [split $endpoint /]] < 2 || [llength [split $startpoint /]] < 2} continue
    if {[lindex [split $startpoint /] 0] ne $owner} continue
    if {[dict exists $worst $owner] && [llength [dict get $worst $owner]] >= $trace} continue
    dict lappend worst $owner [list $endpoint $startpoint]
  }
  dict for {owner found} $worst {
    lappend pairs {*}$found
  }
} else {
  set handle [open $trace]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      lappend pairs $line
    }
  }
  close $handle
}
set file [open $out.traced w]
set paths [open $out.traced.rpt w]
foreach pair $pairs {
  lassign $pair endpoint startpoint
  set ends [find_timing_paths -path_delay min -from [get_pins $startpoint] -to [get_pins $endpoint] \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $file "path $endpoint $startpoint none - - - -"
    continue
  }
  set end [lindex $ends 0]
  with_output_to_variable text {
    report_checks -path_delay min -from [get_pins $startpoint] -to [get_pins $endpoint] \
      -format full_clock_expanded -fields {slew cap} -digits 2
  }
  set crpr -
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  puts $paths $text
  puts $file [format "path %s %s %.3f %s %s %s" $endpoint $startpoint [sta::time_sta_ui [$end slack]] \
    [clock_pin_arrival $startpoint early] [clock_pin_arrival $endpoint late] $crpr]
}
puts $file "complete"
close $file
close $paths

# PORT PATHS FROM EACH CLOCK PIN
# The same port report with the budgets counted from the arrival at each
# instance's clock pin, where the timing views' arcs start.
if {[info exists ::env(FLAT_PIN_SDC)] && $::env(FLAT_PIN_SDC) ne ""} {
  read_sdc $::env(FLAT_PIN_SDC)
  write_ports $out.pin.ports $clock_ports
}
puts "flat timing: reports written to $out.*"
