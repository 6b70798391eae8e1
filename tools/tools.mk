# Tool commands

THREADS ?= 8
SYNTH_EXE ?= gatesyn
# The stock flow needs a full path, and a missing tool must stop the build
PNR_EXE ?= $(or $(shell command -v laypnr),laypnr-not-found)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis: SYNTH_* variables name the top, sources, constraints and outputs
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# Synthesis of an ECO: the same script, which also writes its operator choices
# (SYNTH_CHOICES) or follows an earlier run's (SYNTH_LIKE)
SYNTHESIZE_ECO = $(SYNTH_EXE) tools/synth_eco.tcl

# Layout: the stock flow, with the place-and-route tool in place of openroad
# The hook after detailed routing mends the router's last markers with its own command.
ROUTE_FINISH = $(abspath tools/route_finish.tcl)
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
              POST_DETAIL_ROUTE_TCL=$(ROUTE_FINISH)

# One-off database commands in the layout tool (DEF export and the like)
LAYOUT_RUN = $(PNR_EXE) -exit -no_init

# Simulation: a four-state run of a file list and a top
SIMULATE = $(SIM_EXE) sim

# Equivalence of a netlist with the RTL, from a job file
EQUIVALENCE = $(EQUIV_EXE) --config

# Mapping of an ECO's added logic onto the spare cells' kinds
SYNTHESIZE_SPARES = $(SYNTH_EXE) tools/synth_spares.tcl
