# Commands of the synthesis, layout, simulation and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: words are top, output folder, SDC and RTL files
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout: one OpenROAD Tcl script a call
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Equivalence: level, netlist without scan outputs, synthesis stages, work folder, RTL files
EQUIVALENCE = sh tools/equivalence.sh

# Simulation: words are a file list, the top module, the seed and a netlist flag (1 for zero-delay
# cells), then plusargs
SIMULATOR = sh tools/simulate.sh

# Synthesis by unit: words are top, output table, SDC, sign-off netlist and RTL files
SYNTHESIZE_UNITS = $(GATESYN) tools/synth_units.tcl
