source flow/common.tcl

load_stage gpl

# GRID
# One group in the middle of each grid cell, or at the nearest free spot of
# that cell when the middle lies in an SRAM halo, a pin band or off the rows.
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set columns [expr {int(ceil($core_width / $::env(SPARE_PITCH)))}]
set rows [expr {int(ceil($core_height / $::env(SPARE_PITCH)))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]

set keep_out {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}] [expr {[microns [$box yMin]] - $::env(MACRO_HALO)}] \
    [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}] [expr {[microns [$box yMax]] + $::env(MACRO_HALO)}]]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set row_boxes {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# A group needs its footprint clear of every keep-out and on rows.
set half_width [expr {$::env(SPARE_GROUP_WIDTH) / 2.0}]
set half_height [expr {$::env(SPARE_GROUP_HEIGHT) / 2.0}]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc free_spot {x y} {
  global keep_out row_boxes half_width half_height
  foreach corner_x [list [expr {$x - $half_width}] [expr {$x + $half_width}]] {
    foreach corner_y [list [expr {$y - $half_height}] [expr {$y + $half_height}]] {
      foreach box $keep_out {
        if {[inside $corner_x $corner_y $box]} {
          return 0
        }
      }
      set on_row 0
      foreach box $row_boxes {
        if {[inside $corner_x $corner_y $box]} {
          set on_row 1
          break
        }
      }
      if {!$on_row} {
        return 0
      }
    }
  }
  return 1
}

proc group_spot {column row} {
  global core_x0 core_y0 pitch_x pitch_y
  set x0 [expr {$core_x0 + $column * $pitch_x}]
  set y0 [expr {$core_y0 + $row * $pitch_y}]
  set centre_x [expr {$x0 + $pitch_x / 2.0}]
  set centre_y [expr {$y0 + $pitch_y / 2.0}]
  set best {}
  set best_distance 1e9
  for {set x [expr {$x0 + 0.5}]} {$x < $x0 + $pitch_x} {set x [expr {$x + 0.5}]} {
    for {set y [expr {$y0 + 0.5}]} {$y < $y0 + $pitch_y} {set y [expr {$y + 0.5}]} {
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best_distance && [free_spot $x $y]} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# GROUPS
# Every logic input is tied low by the group's tie cell, the flop's clock
# goes on clk_pix so that the tree takes it as an ordinary sink, and outputs
# stay open. The cells and the tie net are untouchable for repair and sizing.
set db [ord::get_db]
set clock_net [[[block] findBTerm clk_pix] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set dbu [[block] getDefUnits]
set groups 0
set skipped 0
set area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set spot [group_spot $column $row]
    if {![llength $spot]} {
      incr skipped
      continue
    }
    lassign $spot x y
    set prefix [format "%s%02d_%02d" $::env(SPARE_PREFIX) $row $column]

    set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create [block] ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    foreach entry $::env(SPARE_CELLS) {
      lassign [split $entry :] kind master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for spare $kind"
      }
      set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }

    # Two rows of cells, centred on the spot.
    set half [expr {int(ceil([llength $cells] / 2.0))}]
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
      set width 0
      foreach inst $part {
        incr width [[$inst getMaster] getWidth]
      }
      set cell_x [expr {round($x * $dbu) - $width / 2}]
      set cell_y [expr {round(($y - $offset * 0.27) * $dbu)}]
      foreach inst $part {
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        incr cell_x [[$inst getMaster] getWidth]
      }
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
global_connect

check_constraints
check_supplies

set summary [open [stage_dir spares]/spares.rpt w]
puts $summary [format "grid %d x %d, pitch %.2f x %.2f um; %d groups, %d grid cells without room" \
  $columns $rows $pitch_x $pitch_y $groups $skipped]
puts $summary [format "%d spare cells, %.1f um2, %.2f%% of the core" \
  [expr {$groups * ([llength $::env(SPARE_CELLS)] + 1)}] $area [expr {100.0 * $area / ($core_width * $core_height)}]]
close $summary

save_stage spares
