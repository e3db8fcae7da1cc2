# Tool commands

SYNTHESIS_THREADS := 4
LAYOUT_THREADS := 4
SIMULATION_THREADS := 4
EQUIVALENCE_THREADS := 4

# Synthesis
SYNTHESIZE := gatesyn tools/synth.tcl
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_EFFORT := medium
SYNTHESIS_LEAK_PRICE := 0.04

# Place and route, running the OpenROAD scripts in flow/
LAYOUT := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# Settings of the router's own for each level, which every layout stage of that level sources once the
# design is read; see README.rst
LAYOUT_SETTINGS_fpi_top := tools/fpi_top_layout.tcl

# Simulation and equivalence
SIMULATE := poppy sim
VERILATE := poppy verilate
BENCH_SIMULATE := bash tools/bench_simulate.sh

# A testbench run keeps two cores busy even on one simulation thread, so two run side by side
BENCH_ASSERT_JOBS := 2
EQUIVALENCE := eqcheck --config

# Versions, which count among every stage's inputs
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1 | tail -1)

# Settings of the router's own for the ECO stage, which flow/eco1.tcl sources
ECO_LAYOUT_SETTINGS := tools/eco1_layout.tcl

# Settings of the router's own for the ECO's repair stage, which flow/eco1_repair.tcl sources
ECO_REPAIR_SETTINGS := tools/eco1_repair.tcl
