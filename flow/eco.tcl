source flow/common.tcl

load_clocked_stage drt

# TIMING ON EXTRACTED WIRES
file mkdir [stage_dir eco]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_dir eco]/eco_routed.spef
read_spef [stage_dir eco]/eco_routed.spef
# The port budgets are taken again from the extracted clock arrivals, as
# sign-off takes them; on placement estimates they sat 2 ps off.
read_sdc $::env(SDC_FILE)
report_scene_slack [stage_dir eco]/eco_before_scenes.rpt {slow fast}

# REPAIR
# The last misses and thin margins are mended on the routed design. Hold is
# repaired with scan_en free again, for the shift paths.
unset_case_analysis [get_ports scan_en]
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SHIFT_HOLD_MARGIN)

# Only new and resized cells move in legalization, so that the routes of the
# rest stay where they are.
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [[block] getInsts]] - [dict size $masters]}] cells added, [llength $held] held in place"
global_route -end_incremental

# ROUTING
set violations [stage_dir eco]/eco_violations.rpt
detailed_route -output_drc $violations -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) \
  -top_routing_layer $::env(DRT_TOP_LAYER) -verbose 1

# CHECKS
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
save_stage eco
set count 0
if {[file exists $violations]} {
  set report [open $violations]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
}
puts "eco route: $count violations"
if {$count > 0} {
  error "the ECO route left $count violations, listed in $violations"
}
