source flow/common.tcl

load_stage cts

# CHAINS AS STITCHED
# Each chain is traced from its scan input through the scan inputs it feeds,
# across any buffers and inverters that placement repair put on the way.
proc single_stage {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_hops {net} {
  set flops {}
  set ports {}
  set stages {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set following {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {[single_stage $inst]} {
          set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          if {[$output getNet] ne "NULL"} {
            lappend following [$output getNet]
            lappend stages $inst
          }
        }
      }
    }
    set nets $following
  }
  return [list $flops $ports $stages]
}

set chain_count [expr {$::env(SCAN_CHAINS_PIX) + $::env(SCAN_CHAINS_FAB)}]
set chains {}
set path_stages {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[[block] findBTerm scan_in\[$index\]] getNet]
  set flops {}
  while 1 {
    lassign [scan_hops $net] next ports stages
    if {[llength $next] == 0 && $ports eq [list scan_out\[$index\]]} {
      break
    }
    if {[llength $next] != 1 || [llength $ports]} {
      error "chain $index: [llength $next] scan inputs and ports {$ports} follow [llength $flops] flops"
    }
    set flop [lindex $next 0]
    if {$flop in $flops} {
      error "chain $index loops back to [$flop getName]"
    }
    lappend path_stages {*}$stages
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend path_stages {*}$stages
  lappend chains $flops
}

# ORDER BY CLOCK LEAF
# The leaf of a flop is the buffer or clock gate that drives its clock pin.
# A synchronizer's stages stay together, first stage ahead, and go with the
# first stage's leaf. The leaves of a chain run north up the west half of its
# strip and back south down the east half, as the stitching did, and the
# flops of a leaf follow the nearest one each time.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$inst getName] has no driven clock"
  }
  return [[$driver getInst] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_length {flops} {
  set length 0.0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set length [expr {$length + [distance [centre [lindex $flops $i-1]] [centre [lindex $flops $i]]]}]
  }
  return [microns $length]
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops $i-1]] ne [leaf_of [lindex $flops $i]]} {
      incr changes
    }
  }
  return $changes
}

proc order_chain {flops start} {
  set units [dict create]
  set leaves [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {[string match *sync_stage2* $name]} continue
    set members [list $flop]
    if {[string match *sync_stage1* $name]} {
      set second [[block] findInst [string map {sync_stage1 sync_stage2} $name]]
      if {$second eq "NULL" || $second ni $flops} {
        error "synchronizer $name has no second stage in its chain"
      }
      lappend members $second
    }
    dict set units $name $members
    dict lappend leaves [leaf_of $flop] $name
  }

  set places {}
  dict for {leaf names} $leaves {
    set x 0.0
    set y 0.0
    set count 0
    foreach name $names {
      foreach flop [dict get $units $name] {
        lassign [centre $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
        incr count
      }
    }
    lappend places [list $leaf [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  set places [lsort -real -index 1 $places]
  set half [expr {[llength $flops] / 2.0}]
  set west {}
  set east {}
  set count 0
  foreach place $places {
    if {$count < $half} {
      lappend west $place
    } else {
      lappend east $place
    }
    incr count [lindex $place 3]
  }

  set order {}
  set here $start
  foreach place [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    set left [dict get $leaves [lindex $place 0]]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance $here [centre [[block] findInst [lindex $left $i]]]]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set name [lindex $left $best]
      set left [lreplace $left $best $best]
      set members [dict get $units $name]
      lappend order {*}$members
      set here [centre [lindex $members end]]
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "ordering kept [llength $order] of [llength $flops] flops"
  }
  return $order
}

# STITCHING AGAIN
# Every scan input and scan output moves to the output of its new
# predecessor. Buffers and inverters that fed only the old links are then
# left without loads and go.
set summary [open [stage_dir chains]/chains.rpt w]
puts $summary [format "%5s %6s %7s %14s %14s %12s %12s" chain flops leaves "changes_before" "changes_after" length_before length_after]
set index 0
set total_before 0
set total_after 0
foreach flops $chains {
  set port [[block] findBTerm scan_in\[$index\]]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
  set order [order_chain $flops $start]
  set leaf_count [llength [lsort -unique [lmap flop $flops {leaf_of $flop}]]]
  set before [leaf_changes $flops]
  set after [leaf_changes $order]
  incr total_before $before
  incr total_after $after
  puts $summary [format "%5d %6d %7d %14d %14d %12.1f %12.1f" $index [llength $flops] $leaf_count $before $after \
    [chain_length $flops] [chain_length $order]]

  set previous [$port getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out [[block] findBTerm scan_out\[$index\]]
  $out disconnect
  $out connect $previous
  incr index
}

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [lsort -unique $path_stages] {
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set path_stages [lsearch -all -inline -not -exact $path_stages $inst]
    incr removed
    set again 1
  }
}
puts $summary "links between two clock leaves: $total_before before, $total_after after; $removed buffers and inverters of old links removed"
close $summary

check_placement -verbose
check_constraints
check_supplies -placed

save_stage chains
