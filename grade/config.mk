# Layout settings of the 1.25 GHz grade

# The release's settings, with the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
export SDC_FILE = $(VOQM_ROOT)/grade/voqm_func.sdc

# Spare cells, fixed in their clusters once the grid is in, before placement
export POST_PDN_TCL = $(VOQM_ROOT)/grade/spares.tcl

# Global routing: the release's setup, with more tracks where the grade's first routes
# overflowed
export PRE_GLOBAL_ROUTE_TCL = $(VOQM_ROOT)/grade/global_route_setup.tcl
