set_thread_count $::env(PNR_THREADS)

# With corners, the slow and fast cells are read as two scenes; the SRAM has
# one view, which serves both.
proc read_kit {{corners ""}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {$corners eq ""} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc stage_dir {stage} {
  return $::env(BUILD_DIR)/$stage
}

proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_design {stage {corners ""}} {
  read_kit $corners
  read_db [stage_dir $stage]/$stage.odb
}

proc load_stage {stage {corners ""}} {
  load_design $stage $corners
  read_timing
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDefUnits]}]
}

# Worst and total negative setup slack by path group, the worst hold slack,
# and for each pipeline stage (_sNN in the capturing register's name) its worst
# slack and the latest arrival at it, then the worst paths in full.
proc report_timing_summary {file} {
  set worst [dict create]
  set total [dict create]
  set stage_slack [dict create]
  set stage_arrival [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set group [$end path_group_name]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    if {$slack < 0} {
      dict set total $group [expr {[dict get $total $group] + $slack}]
    }
    set pin [get_full_name [[$end path] pin]]
    if {[regexp {_s(\d\d)} $pin -> stage]} {
      set arrival [sta::time_sta_ui [[$end path] arrival]]
      if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
        dict set stage_slack $stage $slack
      }
      if {![dict exists $stage_arrival $stage] || $arrival > [dict get $stage_arrival $stage]} {
        dict set stage_arrival $stage $arrival
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-14s %10s %12s" group wns_ps tns_ps]
  foreach group [lsort [dict keys $worst]] {
    puts $out [format "%-14s %10.1f %12.1f" $group [dict get $worst $group] [dict get $total $group]]
  }
  set hold_label [expr {[get_property [lindex [all_clocks] 0] is_propagated] ? "hold" : "hold (ideal)"}]
  puts $out [format "%-14s %10.1f" $hold_label [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $out ""
  puts $out [format "%-6s %10s %12s" stage wns_ps arrival_ps]
  foreach stage [lsort [dict keys $stage_slack]] {
    puts $out [format "s%-5s %10.1f %12.1f" $stage [dict get $stage_slack $stage] [dict get $stage_arrival $stage]]
  }
  puts $out ""
  close $out
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} >> $file
}

# Fails on any path endpoint that no constraint reaches, or register that no
# clock reaches. Pins left open (scan inputs before stitching) and inputs that
# nothing reads (the unused AHB bits) are not paths.
proc check_constraints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set untimed {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning} $line]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} continue
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
    lappend untimed $name
  }
  if {[llength $untimed]} {
    puts $text
    error "[llength $untimed] endpoints or clock pins are untimed, such as [lindex $untimed 0]"
  }
}

# Fails on any supply pin of an instance that is not on a supply net and, with
# grid, on any break in the grid.
proc check_supplies {{grid ""}} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net, such as [lindex $open 0]"
  }
  if {$grid eq "-floorplanning"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -floorplanning
    }
  } elseif {$grid eq "-placed"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Latency of a clock at each register that its rising edge clocks, by
# instance name, midway between early and late as sign-off measures it. SRAMs
# and clock gates are not sinks of the tree and are left out.
proc register_latencies {clock {scene ""}} {
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set latency [pin_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set found [get_full_name [$pin instance]] $latency
    }
  }
  return $found
}

proc pin_latency {pin clock {scene ""}} {
  set options {}
  if {$scene ne ""} {
    set options [list -scene $scene]
  }
  with_output_to_variable text {report_arrival {*}$options $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers that launch to an output port or capture from an input port.
proc port_registers {} {
  set found [dict create]
  foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [[get_property $end endpoint] instance]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    dict set found [get_full_name [$start instance]] 1
  }
  return $found
}

# Mean, spread and port register skew of each clock, and how far ahead of
# the mean register the SRAMs are clocked, at each scene given.
proc report_clock_tree {file scenes} {
  set ports [port_registers]
  set out [open $file w]
  puts $out [format "%-8s %-8s %7s %7s %7s %7s %9s %9s %9s" clock scene sinks mean_ps min_ps max_ps port_regs port_skew sram_lead]
  foreach clock {clk_pix clk_fab} {
    foreach scene $scenes {
      set latencies [register_latencies $clock $scene]
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_count 0
      set port_skew 0.0
      dict for {name latency} $latencies {
        if {[dict exists $ports $name]} {
          incr port_count
          set port_skew [expr {max($port_skew, abs($latency - $mean))}]
        }
      }
      set leads {}
      foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/$::env(MACRO_CLOCK_PIN)"]
        set latency [pin_latency $pin $clock $scene]
        if {$latency ne ""} {
          lappend leads [expr {$mean - $latency}]
        }
      }
      set lead [expr {[llength $leads] ? [format "%.1f" [tcl::mathfunc::min {*}$leads]] : "-"}]
      puts $out [format "%-8s %-8s %7d %7.1f %7.1f %7.1f %9d %9.1f %9s" $clock [expr {$scene eq "" ? "-" : $scene}] \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_count $port_skew $lead]
    }
  }
  close $out
}

# Worst and total setup and hold slack at each scene.
proc report_scene_slack {file scenes} {
  set out [open $file w]
  puts $out [format "%-8s %10s %12s %10s %12s %8s" scene setup_ps setup_tns hold_ps hold_tns hold_ends]
  foreach scene $scenes {
    set row {}
    foreach side {max min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        set total [expr {$total + $slack}]
        incr failing
      }
      if {$worst eq ""} {
        set worst [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end \
          [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {$end slack}]]]
      }
      lappend row $worst $total $failing
    }
    lassign $row setup setup_total setup_count hold hold_total hold_count
    puts $out [format "%-8s %10.1f %12.1f %10.1f %12.1f %8d" $scene $setup $setup_total $hold $hold_total $hold_count]
  }
  close $out
}

# A stage behind the tree, at both corners, with propagated clocks and the
# port budgets taken again from the mean register arrival.
proc load_clocked_stage {stage} {
  load_stage $stage both
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# HOLD REPAIR
# Functional paths get the margin, and shift links (a flop's output into the
# next flop's scan input) get their own, which may be smaller: the shift
# links are taken out of the first pass by a hold false path that lives only
# in this session, and repaired alone in the second. Paths from the scan
# input ports keep the functional margin. The delay cells are free for these
# two passes only.
proc repair_hold {margin shift_margin} {
  set options $::env(PNR_HOLD_OPTIONS)
  set launch [all_registers -clock_pins]
  set scan_inputs [get_pins -hierarchical */SI]
  if {[llength $::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
  }
  set_false_path -hold -from $launch -to $scan_inputs
  repair_timing -hold -hold_margin $margin {*}$options
  unset_path_exceptions -hold -from $launch -to $scan_inputs
  repair_timing -hold -hold_margin $shift_margin {*}$options
  if {[llength $::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
  }
}
