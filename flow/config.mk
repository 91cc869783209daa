FLOW_HOME             ?= /opt/orfs/flow
export DESIGN_NAME     := sechura_cfa

# SPEED GRADE
# A grade is a sign-off configuration and its build folder: sechura_cfa at
# 1.0 GHz and sechura_cfa_1100 at 1.1 GHz. Its pixel clock period stands once,
# in constraints/grade_$(GRADE).sdc, and the flow's constraints are made from
# that file and the constraints of each mode.
GRADE                  ?= sechura_cfa
GRADES                 := sechura_cfa sechura_cfa_1100
export GRADE
export BUILD_DIR       := build/$(GRADE)
export PIXEL_PERIOD_PS := $(shell sed -n 's/^set pixel_period \([0-9.]*\).*/\1/p' constraints/grade_$(GRADE).sdc)
export PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7

# KIT VIEWS
LIB_DIR                := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS      := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS      := $(LIB_DIR)/fakeram7_64x256.lib
export TRACKS_TCL      := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL          := $(PLATFORM_DIR)/setRC.tcl
export SDC_FILE        := $(BUILD_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE  := $(BUILD_DIR)/constraints/shift.sdc

# Cell libraries at one corner, LVT ahead of SLVT; the SRAM view is added last.
vt_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VT_FLAVOURS            := LVT SLVT
export SLOW_LIBS       := $(call vt_libs,SS,$(VT_FLAVOURS))
export FAST_LIBS       := $(call vt_libs,FF,$(VT_FLAVOURS))

# Cells kept out of every step: the platform's congested small cells, scan
# flops and clock gates (placed by the flow or the RTL only), and flops that
# have no scan twin.
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export PNR_THREADS     := 8

# SYNTHESIS
# Parameters of the top, as NAME=VALUE. Empty keeps the RTL's defaults, which
# the bench and sign-off elaborate too.
export SYNTH_PARAMS    :=
export SYNTH_THREADS   := 4
# Late cell derate that synthesis aims at, 5% over the sign-off derate.
export SYNTH_LATE_DERATE := 1.10

# FLOORPLAN
# Core = (growth x synthesized cell area + SRAM area) / utilization, in a 3:2
# die. The growth is the one measured on run r06, where synthesis gave
# 6,467 um2 of cells and the routed layout held 7,804 um2 of cells and taps.
export FLOORPLAN_UTILIZATION := 0.54
export FLOORPLAN_GROWTH      := 1.207
export FLOORPLAN_ASPECT      := 1.5
export FLOORPLAN_MARGIN      := 2.16
export FLOORPLAN_SITE        := asap7sc7p5t
# Outline frozen from that derivation: 560 rows and 4240 sites, a core of
# 228.96 x 151.20 um in a die of 233.28 x 155.52 um.
export FLOORPLAN_ROWS        := 560
export FLOORPLAN_SITES       := 4240

# MACROS
export MACRO_MASTER          := fakeram7_64x256
export MACRO_CHANNEL_MIN     := 20
export MACRO_TIER_GAP        := 1.08
export MACRO_HALO            := 2
export MACRO_ROW_MIN_WIDTH   := 14
# Band beside each SRAM pin edge, past the halo, kept free at placement, in um
export MACRO_PIN_BAND        := 6

# PINS
export PIN_LAYER             := M5
export PIN_PITCH_TRACKS      := 8
export PIN_DEPTH             := 0.5

# POWER GRID
export PDN_TAP_CELL          := TAPCELL_ASAP7_75t_L
export PDN_TAP_DISTANCE      := 25
export PDN_RAIL_WIDTH        := 0.018
export PDN_M5_WIDTH          := 0.12
export PDN_M5_SPACING        := 0.072
export PDN_M5_PITCH          := 5.4
export PDN_M5_OFFSET         := 0.3
export PDN_M6_WIDTH          := 0.288
export PDN_M6_SPACING        := 0.096
export PDN_M6_PITCH          := 5.4
export PDN_M6_OFFSET         := 0.513
export PDN_M7_WIDTH          := 0.544
export PDN_M7_SPACING        := 0.16
export PDN_M7_PITCH          := 10.8
export PDN_M7_OFFSET         := 2.7
export PDN_M7_CUT_PITCH      := 0.078
export PDN_TOP_M8_PITCH      := 21.6

# SPARE CELLS
# Groups on a grid of at most SPARE_PITCH um over the rows, each a kind:cell
# list and a tie cell, placed after global placement. A metal-only change
# finds them by their name prefix.
export SPARE_PREFIX          := spare_
export SPARE_PITCH           := 27
export SPARE_GROUP_WIDTH     := 3
export SPARE_GROUP_HEIGHT    := 1
export SPARE_TIE_CELL        := TIELOx1_ASAP7_75t_L
export SPARE_CELLS           := inv1:INVx1_ASAP7_75t_L inv2:INVx2_ASAP7_75t_L nand2a:NAND2x1_ASAP7_75t_L \
                                nand2b:NAND2x1_ASAP7_75t_L nor2a:NOR2x1_ASAP7_75t_L nor2b:NOR2x1_ASAP7_75t_L \
                                ao21:AO21x1_ASAP7_75t_L oa21:OA21x2_ASAP7_75t_L xor2:XOR2x1_ASAP7_75t_L \
                                buf:BUFx2_ASAP7_75t_L dff:DFFHQNx1_ASAP7_75t_L

# SCAN
export SCAN_CHAINS_PIX       := 15
export SCAN_CHAINS_FAB       := 1
export SCAN_BALANCE          := 0.05

# GLOBAL PLACEMENT
export GPL_DENSITY           := 0.50
export GPL_SEED              := 1
export ROUTING_LAYERS        := M2-M7
export CLOCK_ROUTING_LAYERS  := M4-M7
export ROUTING_ADJUSTMENT    := 0.25

# DETAILED PLACEMENT
export DPL_MAX_DISPLACEMENT  := 20

# CLOCK TREE
export MACRO_CLOCK_PIN       := clk
export CTS_WIRE_LAYER        := M5
export CTS_ROOT_BUFFER       := BUFx16f_ASAP7_75t_SL
export CTS_BUFFER            := BUFx12f_ASAP7_75t_SL
# Skew bound of the tree and slew aim at the register clock pins at SS, in ps.
export CTS_MAX_SKEW          := 25
export CTS_MAX_SLEW          := 60
# How far ahead of the mean register the SRAMs are clocked at SS.
export CTS_SRAM_LEAD         := 80

# TIMING REPAIR ON THE TREE
# Setup and hold at SS and FF; the hold margin leaves room for the routed
# wires and for the top's own skew. A shift link (a flop's output straight
# into the next scan input) keeps 12 ps: on r15 and g06, links that left this
# step under 16 ps lost at most 3.8 ps by sign-off, and the ECO pads again on
# extracted wires. Both flops of a link hang on one clock leaf or branch off
# the same tree, so a top's change at the clock port reaches both.
export REPAIR_SETUP_MARGIN   := 10
export REPAIR_HOLD_MARGIN    := 15
export REPAIR_SHIFT_HOLD_MARGIN := 12
# Delay cells that hold repair alone may use; every other step keeps them barred.
export HOLD_DELAY_CELLS      := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# GLOBAL ROUTE
export GRT_SETUP_MARGIN      := 5
export GRT_HOLD_MARGIN       := 10
export GRT_SHIFT_HOLD_MARGIN := 10

# DETAILED ROUTE
export DRT_BOTTOM_LAYER      := M2
export DRT_TOP_LAYER         := M7

# ECO ON THE ROUTED DESIGN
# Setup and hold margins on extracted wires, in ps. Hold at FF keeps 10 ps
# for the top, whose flat timing reads hold a few ps worse than the block.
# Shift links keep 13 ps: from the routed database to sign-off, links under
# 16 ps moved by 2.1 ps at most on r15 and g06, and no link by more than 3.4.
export ECO_SETUP_MARGIN      := 10
export ECO_HOLD_MARGIN       := 14
export ECO_SHIFT_HOLD_MARGIN := 13

# FINISHING
export FILL_CELLS            := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export RCX_RULES             := $(PLATFORM_DIR)/rcx_patterns.rules
