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
# Timing sees the extraction only once it is read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# VIEWS
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog $out/$name.v
}
