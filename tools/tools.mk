# SYNTHESIS
# gatesyn runs tools/synth.tcl; its inputs come from the environment.
SYNTHESIZE    = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl. The thread count is set by each flow script.
PNR           = laypnr -exit -no_init -no_splash
PNR_VERSION   = laypnr -version

# Messages of the layout tool that mean a constraint matched nothing: a query
# that found no object, or an exception left with an empty list.
PNR_UNMATCHED = STA-[0-9]+\] .*(not found\.|does nothing)

# EQUIVALENCE
EQUIV         = tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# SIMULATION
SIM_VERSION   = poppy --version

# PICTURES
# The layout tool draws no picture, so OpenROAD renders the DEF.
VIEWER        = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
