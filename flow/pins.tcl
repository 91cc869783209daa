source flow/common.tcl

load_stage macros

# ORDER
# Every pin sits on the south edge, in the pixel spine's order from west to
# east. Buses run from bit 0 upwards.
set west_group {
  pix_in_data0 pix_in_data1 pix_in_valid pix_in_sof pix_in_eol clk_pix rst_pix_n
}
set centre_group {
  pix_out_data0 pix_out_data1 pix_out_valid pix_out_sof pix_out_eol
}
set east_group {
  scan_en scan_mode scan_in scan_out clk_fab rst_fab_n
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hrdata ahb_hresp
}

proc expand {ports} {
  set bits [dict create]
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> stem bit]} {
      dict lappend bits $stem [list $bit $name]
    } else {
      dict lappend bits $name [list 0 $name]
    }
  }
  set names {}
  foreach port $ports {
    if {![dict exists $bits $port]} {
      error "port $port not found"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set west [expand $west_group]
set centre [expand $centre_group]
set east [expand $east_group]

set placed [concat $west $centre $east]
set all [lmap bterm [[block] getBTerms] {$bterm getName}]
if {[llength $placed] != [llength $all] || [llength [lsort -unique $placed]] != [llength $all]} {
  error "the pin order lists [llength $placed] pins for [llength $all] ports"
}

# TRACKS
# Pins sit on every PIN_PITCH_TRACKS-th vertical track of the pin layer. A
# track under an M5 supply strap of the core grid is skipped, so that each pin
# can leave straight into the core.
set layer [[[ord::get_db] getTech] findLayer $::env(PIN_LAYER)]
set grid [[block] findTrackGrid $layer]
set track_x [lmap x [$grid getGridX] {microns $x}]
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set pitch [expr {$::env(PIN_PITCH_TRACKS) * $track_pitch}]

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]

# The core grid puts the centre of its first M5 strap PDN_M5_OFFSET in from the
# core edge, and its pair partner one spacing further east.
set strap_west [expr {$::env(PDN_M5_WIDTH) / 2.0 + $track_pitch}]
set strap_east [expr {1.5 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + $track_pitch}]

proc under_strap {x} {
  set offset [expr {$x - $::core_x0 - $::env(PDN_M5_OFFSET)}]
  set into [expr {$offset - floor($offset / $::env(PDN_M5_PITCH)) * $::env(PDN_M5_PITCH)}]
  return [expr {$into < $::strap_east || $into > $::env(PDN_M5_PITCH) - $::strap_west}]
}

# Track positions for count pins from x in steps of the pin pitch, eastwards
# for a positive step and westwards for a negative one.
proc positions {count x step} {
  set index [lsearch -real -bisect $::track_x [expr {$x + 0.001}]]
  set x [lindex $::track_x [expr {max($index, 0)}]]
  set found {}
  while {[llength $found] < $count} {
    while {[under_strap $x]} {
      set x [expr {$x + ($step > 0 ? $::track_pitch : -$::track_pitch)}]
    }
    lappend found $x
    set x [expr {$x + $step}]
  }
  return $found
}

proc place_row {names xs} {
  set depth $::env(PIN_DEPTH)
  foreach name $names x $xs {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) \
      -location [list $x [expr {$depth / 2.0}]] -pin_size [list 0.024 $depth]
  }
}

# POSITIONS
# The input group starts at the west end of the core and the AHB group ends at
# its east end. The output group is centred under the RGB channel, where the
# CAC and the resampler sit between the RGB SRAM columns and these pins.
set rgb_edges {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER) && [string match *rgb_mem* [$inst getName]]} {
    set box [$inst getBBox]
    lappend rgb_edges [microns [$box xMin]] [microns [$box xMax]]
  }
}
set rgb_edges [lsort -real -unique $rgb_edges]
set centre_x [expr {([lindex $rgb_edges 1] + [lindex $rgb_edges 2]) / 2.0}]

set west_x [positions [llength $west] $core_x0 $pitch]
set east_x [lreverse [positions [llength $east] $core_x1 -$pitch]]
set centre_x_list [positions [llength $centre] [expr {$centre_x - ([llength $centre] - 1) * $pitch / 2.0}] $pitch]
set shift [expr {$centre_x - ([lindex $centre_x_list 0] + [lindex $centre_x_list end]) / 2.0}]
set centre_x_list [positions [llength $centre] [expr {[lindex $centre_x_list 0] + $shift}] $pitch]

if {[lindex $centre_x_list 0] <= [lindex $west_x end] || [lindex $centre_x_list end] >= [lindex $east_x 0]} {
  error "the output group overlaps a neighbouring group"
}

place_row $west $west_x
place_row $centre $centre_x_list
place_row $east $east_x

set summary [open [stage_dir pins]/pins.rpt w]
puts $summary [format "pin pitch %.3f um on %s" $pitch $::env(PIN_LAYER)]
foreach {label xs} [list input $west_x output $centre_x_list east $east_x] {
  puts $summary [format "%-8s %3d pins %8.3f .. %8.3f um, centre %8.3f" $label [llength $xs] \
    [lindex $xs 0] [lindex $xs end] [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]]
}
puts $summary [format "RGB channel centre %8.3f um" $centre_x]
close $summary

save_stage pins
