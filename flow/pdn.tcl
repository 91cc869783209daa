source flow/common.tcl

load_stage pins

# TAPS
# Rows are already cut around the SRAMs and none is left shorter than a tap
# pitch, so every row piece gets its taps.
tapcell -tapcell_master $::env(PDN_TAP_CELL) -endcap_master $::env(PDN_TAP_CELL) \
  -distance $::env(PDN_TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MACRO_ROW_MIN_WIDTH)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps, and M7 straps that are the
# block's supply pins. The top's M8 straps cross the M7 pins at the pitch
# given in the integration notes.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 put cuts 34 nm apart, under the
# kit's 45 nm cut spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} \
  -cut_pitch [list $::env(PDN_M7_CUT_PITCH) $::env(PDN_M7_CUT_PITCH)]

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; the core grid's M5 straps
# run over them and are joined to them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies -floorplanning

save_stage pdn
