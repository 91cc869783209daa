source flow/common.tcl

load_stage floorplan

# SRAMS BY ROLE
# The raw line buffer has two SRAMs and the RGB line buffer five; both are
# found by master and told apart by instance name, in index order.
set raw {}
set rgb {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set name [$inst getName]
  if {[string match *raw_mem* $name]} {
    lappend raw $name
  } elseif {[string match *rgb_mem* $name]} {
    lappend rgb $name
  } else {
    error "SRAM $name belongs to neither line buffer"
  }
}
set raw [lsort -dictionary $raw]
set rgb [lsort -dictionary $rgb]
if {[llength $raw] != 2 || [llength $rgb] != 5} {
  error "expected 2 raw and 5 RGB SRAMs, found [llength $raw] and [llength $rgb]"
}

# COLUMNS
# West to east: the raw pair (pins east), two RGB columns whose pin edges face
# one shared channel, and the fifth RGB SRAM against the east edge (pins west).
# Each channel gets a share of the free width in proportion to the pin edges
# that face it, so the shared RGB channel is twice as wide as the others.
set master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set free [expr {$core_x1 - $core_x0 - 4 * $macro_width}]
set channel_raw [expr {$free / 4.0}]
set channel_rgb [expr {$free / 2.0}]
set channel_east [expr {$free / 4.0}]
foreach width [list $channel_raw $channel_rgb $channel_east] {
  if {$width < $::env(MACRO_CHANNEL_MIN)} {
    error "a macro channel of [format %.2f $width] um is under $::env(MACRO_CHANNEL_MIN) um"
  }
}

set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $macro_width + $channel_raw}] \
  [expr {$core_x0 + 2 * $macro_width + $channel_raw + $channel_rgb}] \
  [expr {$core_x1 - $macro_width}]]
# The two tiers of a column stand MACRO_TIER_GAP apart. Abutted, the bottom
# pin of the upper SRAM (rd_out[0], one track above its M4 supply bar) has no
# way out that clears the lower SRAM, and the router leaves a short there.
set tier_y [list [expr {$core_y1 - $macro_height}] \
  [expr {$core_y1 - 2 * $macro_height - $::env(MACRO_TIER_GAP)}]]

# The pins sit on the west edge in R0, so MY turns them east.
set placement [list \
  [lindex $raw 0] 0 0 MY \
  [lindex $raw 1] 0 1 MY \
  [lindex $rgb 0] 1 0 MY \
  [lindex $rgb 1] 1 1 MY \
  [lindex $rgb 2] 2 0 R0 \
  [lindex $rgb 3] 2 1 R0 \
  [lindex $rgb 4] 3 0 R0]

# Each SRAM is lowered until its M4 pins sit on M4 routing tracks. Neither
# R0 nor MY moves a pin vertically within the macro.
set m4 [[[ord::get_db] getTech] findLayer M4]
set track_y [lmap y [[[block] findTrackGrid $m4] getGridY] {microns $y}]
set pin_box [[$master findMTerm rd_out\[0\]] getBBox]
set pin_offset [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

foreach {name column tier orientation} $placement {
  set pin_y [expr {[lindex $tier_y $tier] + $pin_offset}]
  set track [lindex $track_y [lsearch -real -bisect $track_y [expr {$pin_y + 0.0005}]]]
  place_macro -macro_name $name -orientation $orientation \
    -location [list [lindex $column_x $column] [expr {$track - $pin_offset}]]
}

# KEEP-OUTS
# Rows stop a halo short of every SRAM, and row pieces too short for a tap go.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MACRO_ROW_MIN_WIDTH)

# PIN EDGES
# Each SRAM has its 264 pins on one edge, on M4. Cells packed against that
# edge take the M2 and M3 tracks that the pin wires need to turn along it, and
# global routing ran over its adjusted capacity there. A soft blockage beside
# every pin edge, past the halo, keeps global placement out of that band; taps
# stay, and repair may still put buffers there.
foreach {name column tier orientation} $placement {
  set box [[[block] findInst $name] getBBox]
  if {$orientation eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}]
    set x1 [expr {$x0 + $::env(MACRO_PIN_BAND)}]
  } else {
    set x1 [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}]
    set x0 [expr {$x1 - $::env(MACRO_PIN_BAND)}]
  }
  create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] -soft
}

# LEGALITY
# Every SRAM lies inside the core, apart from the others, in R0 or MY (its
# pins are on M4, so a turned macro would put them on the wrong layer).
set boxes {}
foreach {name column tier orientation} $placement {
  set inst [[block] findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    error "$name is placed [$inst getOrient]; only R0 and MY are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "$name overlaps another SRAM"
    }
  }
  lappend boxes $box
}

set summary [open [stage_dir macros]/macros.rpt w]
puts $summary [format "channels (raw, RGB, east)  %.2f %.2f %.2f um" $channel_raw $channel_rgb $channel_east]
foreach {name column tier orientation} $placement {
  set box [[[block] findInst $name] getBBox]
  puts $summary [format "%-28s %-3s %8.3f %8.3f %8.3f %8.3f" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $summary

save_stage macros
