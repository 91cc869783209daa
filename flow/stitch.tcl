source flow/common.tcl

load_stage spares

# FLOPS BY DOMAIN
# Scan flops are grouped by the clock that reaches them. A synchronizer's two
# stages form one unit, so that a chain always passes from the first stage
# straight into the second and never ends on the first.
set scan_flops [dict create]
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}

set chains_per_clock [dict create clk_pix $::env(SCAN_CHAINS_PIX) clk_fab $::env(SCAN_CHAINS_FAB)]
set domain [dict create]
dict for {clock count} $chains_per_clock {
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $scan_flops $name]} continue
    if {[dict exists $domain $name]} {
      error "$name is clocked by both [dict get $domain $name] and $clock"
    }
    dict set domain $name $clock
  }
}
dict for {name inst} $scan_flops {
  if {![dict exists $domain $name]} {
    error "scan flop $name has no clock"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Units of each domain: {flops x y}.
set units [dict create]
dict for {name inst} $scan_flops {
  if {[string match *sync_stage2* $name]} continue
  set flops [list $name]
  if {[string match *sync_stage1* $name]} {
    set second [string map {sync_stage1 sync_stage2} $name]
    if {![dict exists $scan_flops $second]} {
      error "synchronizer $name has no second stage"
    }
    if {[dict get $domain $second] ne [dict get $domain $name]} {
      error "synchronizer $name has its stages in two clock domains"
    }
    lappend flops $second
  }
  dict lappend units [dict get $domain $name] [list $flops {*}[centre $inst]]
}

# ORDER BY PLACE
# A domain is cut into as many strips from west to east as it has chains, each
# with the same number of flops. Within a strip the chain runs north up the
# west half and back south down the east half, so both ends lie near the pins.
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

proc strip_order {units} {
  set units [lsort -real -index 1 $units]
  set half [expr {[flop_count $units] / 2.0}]
  set west {}
  set east {}
  set count 0
  foreach unit $units {
    if {$count < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr count [llength [lindex $unit 0]]
  }
  set flops {}
  foreach unit [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    lappend flops {*}[lindex $unit 0]
  }
  return $flops
}

set chains {}
dict for {clock count} $chains_per_clock {
  set domain_units [lsort -real -index 1 [dict get $units $clock]]
  set total [flop_count $domain_units]
  set strip {}
  set done 0
  set cut 1
  foreach unit $domain_units {
    lappend strip $unit
    incr done [llength [lindex $unit 0]]
    if {$cut < $count && $done >= $cut * $total / double($count)} {
      lappend chains [list $clock [strip_order $strip]]
      set strip {}
      incr cut
    }
  }
  lappend chains [list $clock [strip_order $strip]]
}

# STITCHING
# Chain k runs from scan_in[k] to scan_out[k], each scan input on the output
# of the flop before it. The kit's scan flop has only an inverted output, so
# the data invert at every step along a chain.
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low; the tie cell goes and the port moves to the chain.
proc drive_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        error "$name is driven by [$inst getName], not by a tie cell"
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

set summary [open [stage_dir stitch]/chains.rpt w]
puts $summary "chain clock    flops  length_um  first  last"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net scan_in\[$index\]]
  set length 0.0
  set last_place {}
  foreach name $flops {
    set inst [dict get $scan_flops $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set place [centre $inst]
    if {[llength $last_place]} {
      set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) \
        + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }
  drive_port scan_out\[$index\] $previous
  puts $summary [format "%5d %-8s %6d %10.1f  %s  %s" $index $clock [llength $flops] $length \
    [lindex $flops 0] [lindex $flops end]]
  incr index
}
close $summary

check_constraints
check_supplies

save_stage stitch
write_verilog [stage_dir stitch]/stitch.v
