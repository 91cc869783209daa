source flow/common.tcl

load_stage scan
check_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

global_placement -timing_driven -routability_driven \
  -density $::env(GPL_DENSITY) -random_seed $::env(GPL_SEED)

# TIMING
estimate_parasitics -placement
report_timing_summary [stage_dir gpl]/gpl_timing.rpt
check_supplies

save_stage gpl
