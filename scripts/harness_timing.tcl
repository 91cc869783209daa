source flow/common.tcl

# ONE SESSION, TWO CORNERS
# The kit's cells for the ports' drivers, and each grade's abstract and
# timing views at SS and FF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(HARNESS_LEFS)] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(HARNESS_KIT_$corner) $::env(HARNESS_VIEWS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HARNESS_CHIP)
link_design $::env(HARNESS_TOP)
read_sdc $::env(HARNESS_SDC)
set_propagated_clock [all_clocks]
# Each input of a gate timed on its own, as sign-off times it (PNR_SIGNOFF_TIMING).
eval $::env(PNR_SIGNOFF_TIMING)

set file [open $::env(HARNESS_CLOCKS) w]
foreach clock [all_clocks] {
  puts $file "[get_name $clock] [get_property $clock period]"
}
close $file

# PORT SLACKS
# As in the view check: the worst setup and hold slack of the paths from each
# input and to each output, at one corner at a time.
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

foreach corner {SS FF} {
  set file [open $::env(HARNESS_REPORT)_$corner.txt w]
  puts $file [format "%-24s %-9s %-5s %10s  %s" port direction side slack_ps other_end]
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    foreach side {max min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      puts $file [format "%-24s %-9s %-5s %10s  %s" $port input $side {*}[worst $ends endpoint]]
    }
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach side {max min} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      puts $file [format "%-24s %-9s %-5s %10s  %s" $port output $side {*}[worst $ends startpoint]]
    }
  }
  close $file
}
