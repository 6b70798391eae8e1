# voqm layout settings

VOQM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(VOQM_ROOT)/flow

# Design and kit
export DESIGN_NAME = voqm
export DESIGN_NICKNAME = voqm
export PLATFORM = asap7
export PLATFORM_DIR = $(VOQM_ROOT)/build/kit/asap7
export SDC_FILE = $(VOQM_ROOT)/constraints/voqm_func.sdc
export VOQM_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Slow corner for setup and fast corner for hold, macros in both
# The macros have a typical view only, which the constraints derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan enable
# The functional constraints hold scan_en at 0. The stock flow's copy of them and each hook
# that reads them again release it (flow/scan_enable.tcl), so that the shift paths through
# the scan muxes also get hold repair. Only the stock flow reads this file, so the ECO
# stage and the timing and clock reports that make runs directly keep scan_en at 0.
export SCAN_ENABLE_FREE = 1

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline was solved from the netlist for 62% utilization over the L-shaped core, and
# is held at that box (width and height in um) since RTL freeze. Leave it empty to solve again.
export L_CORE_UTILIZATION = 0.62
export L_CORE_MARGIN = 1.08
export FROZEN_OUTLINE = 281.88 176.04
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl

# Inflate cells where global routes would fill more than 85% of the tracks
# At the default aim of 100%, scattered gcell edges stayed over capacity at global route.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# Clock tree
# Repair waits for the hook, which reads the constraints again once the port budgets can
# count from the built tree. Hold repair aims 5 ps past the limit at both corners.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export HOLD_SLACK_MARGIN = 5
export MACRO_CLOCK_LEAD = 60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_setup.tcl
