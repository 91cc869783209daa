source flow/common.tcl

load_clocked_stage repair

# GLOBAL ROUTE
# Without -allow_congestion the step fails on any overflow.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file [stage_dir grt]/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack [stage_dir grt]/grt_routed_scenes.rpt {slow fast}

# REPAIR ON THE ROUTES
# Hold is repaired with scan_en free again, for the shift paths.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_hold $::env(GRT_HOLD_MARGIN) $::env(GRT_SHIFT_HOLD_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_route -end_incremental
estimate_parasitics -global_routing

# CHECKS
check_placement -verbose
check_supplies -placed
check_antennas -report_file [stage_dir grt]/grt_antennas.rpt
report_scene_slack [stage_dir grt]/grt_scenes.rpt {slow fast}
set_case_analysis 0 [get_ports scan_en]
check_constraints

# REPORTS
report_scene_slack [stage_dir grt]/grt_func_scenes.rpt {slow fast}
report_clock_tree [stage_dir grt]/grt_clocks.rpt {slow fast}
report_timing_summary [stage_dir grt]/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir grt]/grt_electrical.rpt
report_design_area > [stage_dir grt]/grt_area.rpt

save_stage grt
