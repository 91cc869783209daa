source flow/common.tcl

# Port budgets count from the mean register arrival, which the SDC takes
# once the tree is built.
load_clocked_stage chains

# scan_en is left free so that shift paths, each a flop straight into the
# next one's scan input, get their hold repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the top sees one
# known load or driver at each pin. Placement repair left some AHB inputs
# straight on logic.
buffer_ports -inputs -outputs

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_hold $::env(REPAIR_HOLD_MARGIN) $::env(REPAIR_SHIFT_HOLD_MARGIN)

# LEGALIZATION
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
check_supplies -placed

# REPORTS
estimate_parasitics -placement
report_scene_slack [stage_dir repair]/repair_scenes.rpt {slow fast}
report_clock_tree [stage_dir repair]/repair_clocks.rpt {slow fast}

# The functional view, with scan_en held at 0 again as sign-off holds it.
set_case_analysis 0 [get_ports scan_en]
check_constraints
report_timing_summary [stage_dir repair]/repair_timing.rpt
report_scene_slack [stage_dir repair]/repair_func_scenes.rpt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir repair]/repair_electrical.rpt
report_design_area > [stage_dir repair]/repair_area.rpt

save_stage repair
write_verilog [stage_dir repair]/repair.v
