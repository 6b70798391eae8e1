# Layout flow stages

DESIGN := voqm
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
STAMP := flow/stamp.sh
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/voqm.sdc
FLOW_CONFIG := flow/config.mk

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(LAYOUT_MAKE) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
       DONT_USE_CELLS='$(DONT_USE)'

FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SDC) $(FLOW_CONFIG) flow/notch.tcl flow/outline.tcl flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := $(BUILD)/floorplan.stamp $(wildcard flow/scan_stitch.tcl)

.PHONY: synth floorplan place cts route final picture timing-place check-targets

# Synthesis
synth: kit
	@mkdir -p $(BUILD)
	@if [ -z "$(RTL_SOURCES)" ]; then echo "synth: no RTL in rtl/"; exit 1; fi
	@if $(STAMP) fresh $(BUILD)/synth.stamp $(RTL_SOURCES) $(SDC) tools/synth.tcl build/kit/kit.hash; then \
	  echo "synth: up to date"; \
	else \
	  echo "synth: $(words $(RTL_SOURCES)) sources"; \
	  SYNTH_TOP=$(DESIGN) KIT_PLATFORM=$(KIT_PLATFORM) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC) \
	  SYNTH_NETLIST=$(BUILD)/synth.v SYNTH_REPORTS=$(BUILD) SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }; \
	  $(PYTHON) kit/check_withdrawn.py build/kit $(BUILD)/synth.v && \
	  $(PYTHON) flow/vt_share.py $(BUILD)/synth.v && \
	  $(STAMP) save $(BUILD)/synth.stamp $(RTL_SOURCES) $(SDC) tools/synth.tcl build/kit/kit.hash; \
	fi

# Floorplan, macros, pins, taps and power grid
floorplan: synth
	@if $(STAMP) fresh $(BUILD)/floorplan.stamp $(FLOORPLAN_INPUTS); then \
	  echo "floorplan: up to date"; \
	else \
	  mkdir -p $(ORFS_RESULTS) && \
	  cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v && cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan && \
	  DEF_FROM=$(ORFS_RESULTS)/2_floorplan.odb DEF_TO=$(BUILD)/floorplan.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  $(STAMP) save $(BUILD)/floorplan.stamp $(FLOORPLAN_INPUTS); \
	fi

# Global and detailed placement
place: floorplan
	@if $(STAMP) fresh $(BUILD)/place.stamp $(PLACE_INPUTS); then \
	  echo "place: up to date"; \
	else \
	  $(ORFS) do-place && \
	  DEF_FROM=$(ORFS_RESULTS)/3_place.odb DEF_TO=$(BUILD)/place.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  $(PYTHON) flow/vt_share.py $(BUILD)/place.def && \
	  $(STAMP) save $(BUILD)/place.stamp $(PLACE_INPUTS); \
	fi

# Clock tree, with the constraints read again and timing repaired after it
cts: place
	@if $(STAMP) fresh $(BUILD)/cts.stamp $(BUILD)/place.stamp flow/cts.tcl; then \
	  echo "cts: up to date"; \
	else \
	  $(ORFS) do-cts && \
	  DEF_FROM=$(ORFS_RESULTS)/4_cts.odb DEF_TO=$(BUILD)/cts.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  $(STAMP) save $(BUILD)/cts.stamp $(BUILD)/place.stamp flow/cts.tcl; \
	fi

# Global and detailed routing
route: cts
	@if $(STAMP) fresh $(BUILD)/route.stamp $(BUILD)/cts.stamp; then \
	  echo "route: up to date"; \
	else \
	  $(ORFS) do-route && \
	  DEF_FROM=$(ORFS_RESULTS)/5_route.odb DEF_TO=$(BUILD)/route.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  $(STAMP) save $(BUILD)/route.stamp $(BUILD)/cts.stamp; \
	fi

# Fill, final reports and GDS
final: route
	@if $(STAMP) fresh $(BUILD)/final.stamp $(BUILD)/route.stamp; then \
	  echo "final: up to date"; \
	else \
	  $(ORFS) do-finish && \
	  DEF_FROM=$(ORFS_RESULTS)/6_final.odb DEF_TO=$(BUILD)/final.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds && \
	  $(STAMP) save $(BUILD)/final.stamp $(BUILD)/route.stamp; \
	fi

# Setup slack by clock at the slow corner, after placement
timing-place: place
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ORFS_RESULTS)/3_place.odb VOQM_SDC=$(SDC) \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(BUILD)/timing_place.rpt 2>&1 || { tail -20 $(BUILD)/timing_place.rpt; exit 1; }
	@grep '^timing:' $(BUILD)/timing_place.rpt

# Floorplan and scan targets
check-targets: place
	$(PYTHON) scripts/check_targets.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	  --config $(FLOW_CONFIG) --lef $(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# Placed picture
picture: place
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@echo "picture: $(BUILD)/place.png"
