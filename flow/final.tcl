source flow/common.tcl

load_clocked_stage eco

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies -placed

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog [stage_dir final]/final.v

# TIMING ON EXTRACTED WIRES
# Timing sees the extraction only once it is read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_dir final]/final.spef
read_spef [stage_dir final]/final.spef
read_sdc $::env(SDC_FILE)
report_scene_slack [stage_dir final]/final_scenes.rpt {slow fast}
report_clock_tree [stage_dir final]/final_clocks.rpt {slow fast}
report_timing_summary [stage_dir final]/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir final]/final_electrical.rpt
report_design_area > [stage_dir final]/final_area.rpt
