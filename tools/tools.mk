# SYNTHESIS
# gatesyn runs tools/synth.tcl; its inputs come from the environment.
SYNTHESIZE    = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl. The thread count is set by each flow script.
PNR           = laypnr -exit -no_init -no_splash
PNR_VERSION   = laypnr -version

# Options of laypnr's tree builder beyond OpenROAD's. It spends skew on timing
# unless -max_skew bounds it, and -max_slew keeps the register clock pins
# within sign-off's slew limit at TT.
export PNR_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Options of laypnr's hold repair beyond OpenROAD's, for every hold repair of
# the flow. By default it also pads ends that already meet the margin, which
# took 1,272 buffers for three ends under it in the ECO on the routed design,
# and 422 buffers for eight ends at global route once the delay cells were
# free, 147 of them on SRAM inputs; -hold_missed_only pads only those under
# the margin.
export PNR_HOLD_OPTIONS = -hold_missed_only

# laypnr's timing beyond OpenROAD's, for every session that stands in for
# sign-off's timing: the hand-off views, the view check, the chip harness and
# the flat timing of the chip. By default laypnr times the inputs of a gate
# that carry one signal as switching together, which sign-off does not. On
# r16 at FF this read the AHB read data up to 6 ps away from sign-off, and
# the views, written so, gave its minimum clock-to-output arcs up to 9 ps
# under the session's own arrivals. set_joint_inputs 0 times each input on its
# own: the arrivals at every output then equal those of OpenROAD's timer,
# which sign-off runs, to 0.1 ps on the same extraction, and the views' arcs
# the session's to 0.5 ps. The layout steps keep the default.
export PNR_SIGNOFF_TIMING = set_joint_inputs 0

# Messages of the layout tool that mean a constraint matched nothing: a query
# that found no object, or an exception left with an empty list.
PNR_UNMATCHED = STA-[0-9]+\] .*(not found\.|does nothing)

# EQUIVALENCE
EQUIV         = tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# SIMULATION
# Poppy simulates in four states, so every flop starts unknown. Call as
# $(call SIMULATE,TOP,SOURCES,LIBRARIES,PLUSARGS). A library lends modules and
# is never a top. SIMULATE_NETLIST turns the cells' timing paths and checks
# off, so a netlist runs zero-delay on the kit's models.
SIM_FLAGS     = --timescale 1ns/1ps --threads 4 --build-threads 4
SIMULATE      = poppy sim $(SIM_FLAGS) --top $(1) $(addprefix -v ,$(3)) $(2) $(4)
SIMULATE_NETLIST = poppy sim $(SIM_FLAGS) -nospecify --top $(1) $(addprefix -v ,$(3)) $(2) $(4)
SIM_VERSION   = poppy --version

# PICTURES
# The layout tool draws no picture, so OpenROAD renders the DEF.
VIEWER        = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
