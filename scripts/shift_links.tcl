source scripts/checks.tcl

# Hold slack at FF of every shift link of the database: a scan input whose
# worst hold path starts at another flop's clock pin and reaches it through
# nothing but wire, buffers or inverters. Each link is read as it stands and
# with the capture clock equal to the launch clock, and is split by the launch
# flop's Vt, its output load and whether both flops hang on one clock leaf.
# With scan_en free, as hold repair sees it, on placement estimates or on
# extracted wires once the design is routed.
open_database both
time_layout
unset_case_analysis [get_ports scan_en]
if {$::wires eq "placement estimates"} {
  estimate_parasitics -placement
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "-"
  }
  return [[$driver getInst] getName]
}

proc only_buffers {end} {
  set start [[$end startpoint] instance]
  foreach point [lrange [$end points] 1 end-1] {
    set inst [[$point pin] instance]
    if {$inst eq $start} continue
    set cell [get_lib_cells -of_objects $inst]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 0
    }
  }
  return 1
}

proc early_clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene fast $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return $early
}

proc net_load_ff {net} {
  with_output_to_variable text {report_net -digits 3 $net}
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> cap]} {
    error "no capacitance for $net"
  }
  return $cap
}

# LINKS
set links [open $::env(SHIFT_LINK_TABLE) w]
puts $links "capture launch launch_cell vt load_ff leaf_launch leaf_capture same_leaf buffers slack_ps zero_skew_slack_ps"
set skipped 0
foreach inst [[block] getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set pin [get_pins [$inst getName]/SI]
  set end [lindex [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    incr skipped
    continue
  }
  set start [[$end startpoint] instance]
  if {$start eq "" || [[$end startpoint] is_top_level_port] || ![only_buffers $end]} {
    incr skipped
    continue
  }
  set launch [sta::sta_to_db_inst $start]
  set cell [[$launch getMaster] getName]
  set vt [expr {[string match *_SL $cell] ? "SLVT" : "LVT"}]
  set output [expr {[$launch findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set load [net_load_ff [get_nets -of_objects [get_pins [$launch getName]/$output]]]
  set buffers [expr {([llength [$end points]] - 2) / 2}]

  # With the capture clock equal to the launch clock, the capture arrival
  # and its reconvergence credit give way to the launch flop's early arrival.
  set launch_clock [early_clock_arrival [get_pins [$launch getName]/CLK] [get_name [$end startpoint_clock]]]
  set slack [ps [$end slack]]
  set zero [expr {$slack + [ps [$end target_clk_arrival]] + [ps [$end crpr]] - $launch_clock}]
  set leaf_launch [clock_leaf $launch]
  set leaf_capture [clock_leaf $inst]
  puts $links [format "%s %s %s %s %.2f %s %s %d %d %.1f %.1f" [plain [$inst getName]] [plain [$launch getName]] $cell $vt $load \
    [plain $leaf_launch] [plain $leaf_capture] [expr {$leaf_launch eq $leaf_capture}] $buffers $slack $zero]
}
close $links
say "shift links of $::env(CHECK_DB) at FF on $::wires, written to $::env(SHIFT_LINK_TABLE); $skipped scan inputs not fed by a flop through wire and buffers"
finish
