source flow/common.tcl

# One session a corner, so that each timing view holds only its own corner's
# delays. The SDC has no driving cells, which the timing model would otherwise
# count into every arc from the clock port.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db [stage_dir final]/final.odb
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)

set out $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# EXTRACTED WIRES
# Sign-off's own extraction of the layout at this corner, so that the views,
# the hand-off SPEF and sign-off read the same wires.
read_spef $::env(VIEW_SPEF)

# CLOCK TREES
# With ideal clocks the model's arcs leave out the tree, and its clock tree
# paths read 0, so a top balanced to it would be off by the whole insertion.
set_propagated_clock [all_clocks]
# Each input of a gate timed on its own, as sign-off times it (PNR_SIGNOFF_TIMING).
eval $::env(PNR_SIGNOFF_TIMING)

# VIEWS
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog $out/$name.v
}

# CLOCK INSERTION
# From a sharp edge at the clock pin, as in the views, to each sink, the mean
# of early and late. Registers are the rising-edge flops; SRAMs are listed
# apart and clock gates left out.
set file [open $out/clocks_$corner.txt w]
puts $file [format "%-8s %-6s %-10s %6s %12s %8s %10s" clock corner sinks count earliest_ps mean_ps latest_ps]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers [dict values [register_latencies $clock]]
  if {[llength $registers] == 0} {
    error "no register latency of $clock"
  }
  set srams {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set latency [pin_latency [get_pins "[$inst getName]/$::env(MACRO_CLOCK_PIN)"] $clock]
    if {$latency ne ""} {
      lappend srams $latency
    }
  }
  foreach {sinks values} [list registers $registers srams $srams] {
    if {[llength $values] == 0} continue
    puts $file [format "%-8s %-6s %-10s %6d %12.1f %8.1f %10.1f" $clock $corner $sinks [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}
close $file
