source flow/common.tcl

load_stage stitch

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# SPARES
# From here on the spares stay where legalization put them, and their list
# is what the final layout is held to.
set spares [open [stage_dir dpl]/spares.txt w]
puts $spares "instance cell x_um y_um orient"
foreach inst [[block] getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $spares [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
}
close $spares
check_constraints
check_supplies -placed

# TIMING
estimate_parasitics -placement
report_timing_summary [stage_dir dpl]/dpl_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir dpl]/dpl_electrical.rpt
report_design_area > [stage_dir dpl]/dpl_area.rpt

save_stage dpl
write_verilog [stage_dir dpl]/dpl.v
