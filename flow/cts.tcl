source flow/common.tcl

load_stage dpl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
# The platform prices clock wires at 51 ohm/um; the trees are routed on the
# upper layers, so they are estimated as M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc sink_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# CLOCK GATES
# Placement leaves the pixel gates beside their enable logic at the south
# edge, while their registers spread over the die. Each gate moves to the
# middle of its registers so that its gated tree starts there.
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst setLocation {*}[sink_centre [[$inst findITerm GCLK] getNet]]
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# SRAMS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, far ahead
# of the registers. Their clock pins come off clk_pix here and go onto an
# early branch of the register tree below.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# TREES
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) {*}$::env(PNR_CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCH
# Each SRAM gets a buffer beside its clock pin, and one branch buffer drives
# the seven from a net of the clk_pix trunk. The SRAMs must be clocked
# CTS_SRAM_LEAD ahead of the mean register, which covers their 50 ps hold at
# FF without hold buffers on every input. Each trunk net early enough is
# tried as the tap, with the branch buffer at the tap or amid the SRAMs, and
# the try whose lead is the least above the aim is kept.
proc trunk_nets {} {
  set found {}
  set nets [list [[[block] findBTerm clk_pix] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set arrival [pin_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk_pix]
      lappend found [list $net [$driver getInst] $arrival]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $found
}

proc mean_latency {clock} {
  set latencies [register_latencies $clock]
  return [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
}

proc sram_lead {pins} {
  set mean [mean_latency clk_pix]
  return [tcl::mathfunc::min {*}[lmap pin $pins {expr {$mean - [pin_latency $pin clk_pix]}}]]
}

set db [ord::get_db]
set leaf_master [$db findMaster $::env(CTS_BUFFER)]
set branch_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set branch_net [odb::dbNet_create [block] sram_clock]
$branch_net setSigType CLOCK
set sram_pins {}
set leaf_x 0.0
set leaf_y 0.0
set index 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set leaf [odb::dbInst_create [block] $leaf_master sram_clock_leaf_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $branch_net
  [$leaf findITerm Y] connect $net
  $iterm connect $net
  $leaf setLocation [$box xMin] [$box yMin]
  $leaf setPlacementStatus PLACED
  set leaf_x [expr {$leaf_x + [$box xMin] / double([llength $sram_clocks])}]
  set leaf_y [expr {$leaf_y + [$box yMin] / double([llength $sram_clocks])}]
  lappend sram_pins [get_pins [[$iterm getInst] getName]/$::env(MACRO_CLOCK_PIN)]
  incr index
}
set branch [odb::dbInst_create [block] $branch_master sram_clock_branch]
[$branch findITerm Y] connect $branch_net
set tap_input [$branch findITerm A]
global_connect

proc try_tap {net x y} {
  global tap_input branch
  if {[$tap_input getNet] ne "NULL"} {
    $tap_input disconnect
  }
  $tap_input connect $net
  $branch setLocation [expr {round($x)}] [expr {round($y)}]
  $branch setPlacementStatus PLACED
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}

set mean [mean_latency clk_pix]
set tries {}
foreach entry [trunk_nets] {
  lassign $entry net driver arrival
  if {$arrival eq "" || $arrival > $mean - $::env(CTS_SRAM_LEAD)} continue
  set box [$driver getBBox]
  foreach spot [list [list [$box xMin] [$box yMin]] [list $leaf_x $leaf_y]] {
    try_tap $net {*}$spot
    set lead [sram_lead $sram_pins]
    lappend tries [list $net $spot $lead]
    puts [format "SRAM tap %s at %.1f ps, branch at %.1f %.1f um: lead %.1f ps" [$net getName] $arrival \
      [microns [lindex $spot 0]] [microns [lindex $spot 1]] $lead]
  }
}
set tries [lsort -real -index 2 $tries]
set kept [lindex $tries end]
foreach try $tries {
  if {[lindex $try 2] >= $::env(CTS_SRAM_LEAD)} {
    set kept $try
    break
  }
}
lassign $kept net spot lead
try_tap $net {*}$spot
puts [format "SRAM tap kept: %s, lead %.1f ps" [$net getName] [sram_lead $sram_pins]]

# CHECKS
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement
check_constraints
check_supplies -placed

# REPORTS
report_clock_tree [stage_dir cts]/cts_clocks.rpt {""}
report_clock_skew > [stage_dir cts]/cts_skew.rpt
report_timing_summary [stage_dir cts]/cts_timing.rpt

save_stage cts
