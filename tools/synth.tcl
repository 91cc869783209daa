set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The SRAM view comes last because the first library sets the time unit (ps).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# POLICY
# Registers keep their names and polarity so that the equivalence proof and the
# register fan-out copies (_dupN_) survive. Tie cells go one per port, so that
# scan stitching can replace the tie on each scan_out bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)

# Instantiated clock gates stay as written, including any whose enable is constant.
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis aims at a late cell derate above the constraints' own, as margin
# for the wires and repair that placement adds.
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 50 > $out/synth_timing.rpt
report_checks -path_count 100000 -format end > $out/synth_endpoints.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
write_register_record -flat $out/synth_registers.tsv
