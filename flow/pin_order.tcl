source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db [stage_dir final]/final.odb

set out $::env(PIN_ORDER_DIR)
set die [[block] getDieArea]
set core [[block] getCoreArea]

# OUTLINE
set file [open $out/outline.txt w]
foreach {name box} [list die $die core $core] {
  puts $file [format "%-5s %9.3f %9.3f %9.3f %9.3f" $name \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $file

# PINS
# Each pin's centre is that of the box around its shapes, and its edge the
# die edge that the box touches.
proc edge {x0 y0 x1 y1} {
  set die [[block] getDieArea]
  foreach {name touches} [list south [expr {$y0 == [$die yMin]}] north [expr {$y1 == [$die yMax]}] \
      west [expr {$x0 == [$die xMin]}] east [expr {$x1 == [$die xMax]}]] {
    if {$touches} {
      return $name
    }
  }
  return inside
}

set signals {}
set supplies {}
foreach bterm [[block] getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach box $boxes {
      lappend supplies [list [$bterm getName] [string tolower $type] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    continue
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend signals [list [$bterm getName] [string tolower [$bterm getIoType]] [join $layers ,] \
    [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] [edge $x0 $y0 $x1 $y1]]
}

set file [open $out/pins.txt w]
puts $file "# signal pins, west to east"
puts $file [format "%-5s %-20s %-9s %-5s %9s %9s  %s" index pin direction layer x_um y_um edge]
set index 0
foreach pin [lsort -real -index 3 $signals] {
  lassign $pin name direction layer x y side
  puts $file [format "%-5d %-20s %-9s %-5s %9.3f %9.3f  %s" $index $name $direction $layer $x $y $side]
  incr index
}
puts $file ""
puts $file "# supply pins, west to east"
puts $file [format "%-5s %-6s %-5s %9s %9s %9s %9s" pin use layer x0_um y0_um x1_um y1_um]
foreach pin [lsort -real -index 3 $supplies] {
  puts $file [format "%-5s %-6s %-5s %9.3f %9.3f %9.3f %9.3f" {*}$pin]
}
close $file
