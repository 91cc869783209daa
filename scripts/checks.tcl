source flow/common.tcl

# VERDICTS
# Every line goes to the screen and to CHECK_REPORT. A check ends with exit
# status 1 on any FAIL, and a Tcl error stops it with status 1 as well.
set failures 0
set report_file [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report_file $line
  flush $::report_file
}

proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  say "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc finish {} {
  close $::report_file
  if {$::failures} {
    exit 1
  }
}

# DATABASE
proc open_database {{corners ""}} {
  set path $::env(CHECK_DB)
  if {![file exists $path]} {
    error "no database at $path"
  }
  read_kit $corners
  read_db $path
  if {[llength [[block] getInsts]] == 0} {
    error "$path holds no cells"
  }
}

proc master_class {inst} {
  return [[$inst getMaster] getType]
}

# A clock has a built tree once its port drives only buffers and inverters,
# with no register, clock gate or SRAM left on the port's net.
proc clock_tree_built {clock} {
  set net [[[block] findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 0
    }
  }
  return 1
}

proc has_routes {} {
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# TIMING
# Behind a built tree the clocks are propagated and the SDC is read again, so
# that the port budgets count from the mean register arrival as they do in the
# flow. A routed database is extracted; any other is estimated from placement.
# The extracted wires reach the timer only through a SPEF, written beside the
# report.
proc time_layout {} {
  read_timing
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  set ::tree_built [clock_tree_built clk_pix]
  if {$::tree_built} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_propagated_clock [all_clocks]
  }

  if {[has_routes]} {
    set spef [file rootname $::env(CHECK_REPORT)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set ::wires "extracted wires"
  } else {
    estimate_parasitics -placement
    set ::wires "placement estimates"
  }

  if {$::tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  set ::clocks [expr {$::tree_built ? "propagated clocks" : "ideal clocks"}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
