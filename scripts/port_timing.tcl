source flow/common.tcl

# DESIGN
# Either the final database with sign-off's extraction, or one timing view in a
# harness that joins its ports to the top's and holds nothing else. Both read
# the SDC with the port budgets counted from the clock pin, which is where the
# views' arcs start.
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(PORT_VIEW)]} {
  read_liberty $::env(PORT_VIEW)
  read_verilog $::env(PORT_HARNESS)
  link_design $::env(PORT_MASTER)_harness
  read_sdc $::env(PORT_SDC)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db [stage_dir final]/final.odb
  read_sdc $::env(PORT_SDC)
  source $::env(RC_TCL)
  # Sign-off's extraction of the layout, from which the views were written.
  read_spef $::env(PORT_SPEF)
}
set_propagated_clock [all_clocks]
# Each input of a gate timed on its own, as sign-off times it (PNR_SIGNOFF_TIMING).
eval $::env(PNR_SIGNOFF_TIMING)

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each
# output, with the register at the other end. Clock pins are the arcs'
# reference and are not listed.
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

set file [open $::env(PORT_REPORT) w]
puts $file [format "%-20s %-9s %-5s %10s  %s" port direction side slack_ps other_end]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    puts $file [format "%-20s %-9s %-5s %10s  %s" $port input $side {*}[worst $ends endpoint]]
  }
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  foreach side {max min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    puts $file [format "%-20s %-9s %-5s %10s  %s" $port output $side {*}[worst $ends startpoint]]
  }
}
close $file
