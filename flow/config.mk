# voqm layout settings

VOQM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(VOQM_ROOT)/flow

# Design and kit
export DESIGN_NAME = voqm
export DESIGN_NICKNAME = voqm
export PLATFORM = asap7
export PLATFORM_DIR = $(VOQM_ROOT)/build/kit/asap7
export SDC_FILE = $(VOQM_ROOT)/constraints/voqm.sdc
export VOQM_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Scan enable left free during layout, so that shift paths get hold repair
export VOQM_SCAN_FREE = 1

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline is solved from the netlist for 62% utilization over the L-shaped core.
export L_CORE_UTILIZATION = 0.62
export L_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
