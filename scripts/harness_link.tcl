source flow/common.tcl

# The chip netlist and every hand-off netlist, linked down to the kit's cells.
read_kit
read_verilog $::env(HARNESS_CHIP)
foreach netlist $::env(HARNESS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HARNESS_TOP)

# CELLS BELOW EACH INSTANCE
set counts [dict create]
foreach inst [[block] getInsts] {
  set name [lindex [split [$inst getName] /] 0]
  dict incr counts $name
}
set file [open $::env(HARNESS_REPORT) w]
dict for {name count} $counts {
  puts $file "instance $name $count"
}
close $file
