# Tool commands and their fixed options. Only this folder names the tools.

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout, which takes OpenROAD's Tcl
LAYOUT := laypnr
LAYOUT_THREADS ?= 8
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(LAYOUT_THREADS)
export LAYOUT_TOOL_TCL := tools/layout.tcl

# GDS merge
GDS_RUN = klayout -zz

# Pictures need OpenROAD itself, because the router cannot draw
PICTURE := openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_splash -threads 4

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
