# =============================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation, equivalence
# =============================================================================

# Thread counts are pinned, so that runs repeat exactly
SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
export SYNTH_THREADS

# Synthesis: top, output folder, SDC, file list, black boxes, macro Liberty
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout stages: plain OpenROAD Tcl, run by the layout tool
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)

# Layout pictures and DEF reading in OpenROAD itself
OPENROAD = openroad -exit -no_init -no_splash -threads 4

# Four-state simulation
SIMULATE = poppy sim

# Equivalence of a netlist to the RTL
EQUIVALENCE = eqcheck --config

# Proof of a netlist against the RTL: top, netlist, folder, synthesis stages, clocks
PROVE = tools/equiv.sh
