set_thread_count $::env(PNR_THREADS)

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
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

proc load_design {stage} {
  read_kit
  read_db [stage_dir $stage]/$stage.odb
}

proc load_stage {stage} {
  load_design $stage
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
  puts $out [format "%-14s %10.1f" "hold (ideal)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
# clock reaches. Pins left open (scan inputs before stitching) are not paths.
proc check_constraints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set untimed {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning} $line]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} continue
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
