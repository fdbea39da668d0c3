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

# Layout tool settings that the ECO's repair stage sources
ECO_REPAIR_HOOK = tools/eco_repair.tcl

# Layout pictures and DEF reading in OpenROAD itself
OPENROAD = openroad -exit -no_init -no_splash -threads 4

# Timing of the hand-off constraints in OpenSTA, where the layout tool takes an
# output delay's reference pin at its early arrival (README.rst, section 3)
STA = sta -no_init -no_splash -exit -threads 4

# Four-state simulation
SIMULATE = poppy sim

# Equivalence of a netlist to the RTL
EQUIVALENCE = eqcheck --config

# Proof of a netlist against the RTL: top, netlist, folder, synthesis stages, clocks
PROVE = tools/equiv.sh

# Four-state simulation of the testbench, with the clock-gate cell model; the
# second form takes its file list from what follows
SIMULATE_BENCH_FILES = poppy sim tb/cells/icg_model.sv --top eq_tb --seed 1 --threads 4
BENCH_LIST ?= tb/eq_tb.f
SIMULATE_BENCH = $(SIMULATE_BENCH_FILES) -f $(BENCH_LIST)

# The same with a dump of every signal to the file that follows
SIMULATE_DUMP = $(SIMULATE_BENCH) -vcd

# Four-state simulation of the tile testbench, files and plusargs follow
SIMULATE_TILE_BENCH = poppy sim tb/cells/icg_model.sv --top eq_tile_tb --seed 1 --threads 4

# Simulation models of the kit's cells, from their Liberty, to the file that follows
CELL_MODELS = gatesyn models $(foreach lib,$(SS_LIBS),--lib $(lib)) -o

# Netlist simulation of the scan flush bench, files and plusargs follow
SIMULATE_SCAN = poppy sim --top scan_flush_tb --seed 1 --threads 4

# Netlist simulation of the testbench with the toggle probe as a second root
SIMULATE_GATE_BENCH = poppy sim --top eq_tb --top gate_toggle_probe --seed 1 --threads 4

# Four-state simulation of the link-quality monitor's unit testbench, files and plusargs follow
SIMULATE_MONITOR_BENCH = poppy sim tb/cells/icg_model.sv --top eq_quality_monitor_tb --seed 1 --threads 4
