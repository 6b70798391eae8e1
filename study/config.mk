# Layout settings of the tm_clk 1.25 GHz study

# The release's settings, with the study's constraints in place of the release's
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
export SDC_FILE = $(VOQM_ROOT)/study/voqm_func.sdc
