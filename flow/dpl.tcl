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
check_constraints
check_supplies -placed

# TIMING
estimate_parasitics -placement
report_timing_summary [stage_dir dpl]/dpl_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir dpl]/dpl_electrical.rpt
report_design_area > [stage_dir dpl]/dpl_area.rpt

save_stage dpl
write_verilog [stage_dir dpl]/dpl.v
