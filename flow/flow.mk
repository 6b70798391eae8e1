# Layout flow stages

DESIGN := voqm
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
STAMP := flow/stamp.sh
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
FLOW_CONFIG := flow/config.mk

# Constraints
# The layout reads the functional mode. Each mode file sources the shared files beside it,
# so every stamp covers all of them.
SDC := constraints/voqm_func.sdc
SDC_SHIFT := constraints/voqm_shift.sdc
SDC_FILES := $(filter-out $(SDC_SHIFT),$(sort $(wildcard constraints/*.sdc)))

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(LAYOUT_MAKE) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
       DONT_USE_CELLS='$(DONT_USE)'

# A build's own settings may add hook scripts (LAYOUT_HOOKS). The floorplan stamp covers them, and
# every later stage follows from it.
LAYOUT_HOOKS ?=
# The layout repeats exactly only at one thread count, so the count is an input too.
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SDC_FILES) $(FLOW_CONFIG) flow/notch.tcl flow/outline.tcl flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/scan_enable.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(LAYOUT_HOOKS) \
                    $(BUILD)/layout.settings
PLACE_INPUTS := $(BUILD)/floorplan.stamp flow/scan_stitch.tcl flow/global_place_done.tcl
CTS_INPUTS := $(BUILD)/place.stamp flow/cts_setup.tcl flow/cts.tcl flow/scan_order.tcl flow/macro_taps.tcl
ROUTE_INPUTS := $(BUILD)/cts.stamp flow/global_route_setup.tcl flow/global_route_report.tcl flow/congestion_map.py \
                tools/route_finish.tcl
FINAL_INPUTS := $(BUILD)/route.stamp flow/final_setup.tcl

.PHONY: synth floorplan place cts global-route route final eco clock-report clock-report-final signoff-timing \
        signoff-layout-timing picture picture-final layout-picture timing-place timing-stages check-targets

# Synthesis margin
# Placement came out about 50 ps later than synthesis estimated on the bank update loop,
# where synthesis had built ripple adders, so synthesis alone aims 60 ps short of each
# period. The synthesis script adds the margin to each clock's setup uncertainty after it
# reads the functional constraints. It cannot read that uncertainty back from them, so it
# is repeated here and checked against the clock constraints before each run.
SYNTH_SETUP_MARGIN := 60
SYNTH_SETUP_UNCERTAINTY := tm_clk 26 fab_clk 38
SYNTH_SETTINGS = SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_SETUP_UNCERTAINTY="$(SYNTH_SETUP_UNCERTAINTY)"
SYNTH_INPUTS = $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl build/kit/kit.hash

# Synthesis
synth: kit
	@mkdir -p $(BUILD)
	@if [ -z "$(RTL_SOURCES)" ]; then echo "synth: no RTL in rtl/"; exit 1; fi
	@set -- $(SYNTH_SETUP_UNCERTAINTY); while [ $$# -ge 2 ]; do \
	  grep -qx "set_clock_uncertainty -setup $$2 \[get_clocks $$1\]" constraints/clocks.sdc || \
	    { echo "synth: the constraints give $$1 no setup uncertainty of $$2 ps, as SYNTH_SETUP_UNCERTAINTY says"; exit 1; }; \
	  shift 2; \
	done
	@echo "$(SYNTH_SETTINGS)" > $(BUILD)/synth.settings
	@if $(STAMP) fresh $(BUILD)/synth.stamp $(SYNTH_INPUTS) $(BUILD)/synth.settings; then \
	  echo "synth: up to date"; \
	else \
	  echo "synth: $(words $(RTL_SOURCES)) sources, setup margin $(SYNTH_SETUP_MARGIN) ps"; \
	  $(SYNTH_SETTINGS) SYNTH_TOP=$(DESIGN) KIT_PLATFORM=$(KIT_PLATFORM) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC) \
	  SYNTH_NETLIST=$(BUILD)/synth.v SYNTH_REPORTS=$(BUILD) SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }; \
	  $(PYTHON) kit/check_withdrawn.py build/kit $(BUILD)/synth.v && \
	  $(PYTHON) flow/vt_share.py $(BUILD)/synth.v && \
	  $(STAMP) save $(BUILD)/synth.stamp $(SYNTH_INPUTS) $(BUILD)/synth.settings; \
	fi

# Floorplan, macros, pins, taps and power grid
# The stock flow gets a copy of the constraints that sources the mode file where it stands,
# since the shared files are found beside it, and then releases scan_en.
floorplan: synth
	@echo "THREADS=$(THREADS)" > $(BUILD)/layout.settings
	@if $(STAMP) fresh $(BUILD)/floorplan.stamp $(FLOORPLAN_INPUTS); then \
	  echo "floorplan: up to date"; \
	else \
	  mkdir -p $(ORFS_RESULTS) && \
	  cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v && \
	  printf 'source %s\nsource %s\n' $(abspath $(SDC)) $(abspath flow/scan_enable.tcl) > $(ORFS_RESULTS)/1_2_yosys.sdc && \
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
	@if $(STAMP) fresh $(BUILD)/cts.stamp $(CTS_INPUTS); then \
	  echo "cts: up to date"; \
	else \
	  $(ORFS) do-cts && \
	  DEF_FROM=$(ORFS_RESULTS)/4_cts.odb DEF_TO=$(BUILD)/cts.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  $(STAMP) save $(BUILD)/cts.stamp $(CTS_INPUTS); \
	fi

# Overflow counts, congestion table and congestion map of the last global route
GLOBAL_ROUTE_SUMMARY = grep '^global route:' $(ORFS_LOGS)/5_1_grt.log | tee $(BUILD)/global_route.txt && \
  grep -A11 'Final congestion report' $(ORFS_LOGS)/5_1_grt.log | tail -n +2 | tee -a $(BUILD)/global_route.txt && \
  $(PYTHON) flow/congestion_map.py --def $(BUILD)/cts.def --congestion $(ORFS_REPORTS)/congestion.rpt \
    $$(grep -q 'no congestion report written' $(BUILD)/global_route.txt && echo --no-congestion) \
    --lef $(KIT_PLATFORM)/lef/fakeram_256x64.lef $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef \
    --out $(BUILD)/congestion.png

# Global route alone, to judge a change before detailed routing
GLOBAL_ROUTE_INPUTS := $(BUILD)/cts.stamp flow/global_route_setup.tcl flow/global_route_report.tcl
global-route: cts
	@if $(STAMP) fresh $(BUILD)/global_route.stamp $(GLOBAL_ROUTE_INPUTS); then \
	  echo "global-route: up to date"; \
	else \
	  $(ORFS) do-grt && \
	  $(GLOBAL_ROUTE_SUMMARY) && \
	  $(STAMP) save $(BUILD)/global_route.stamp $(GLOBAL_ROUTE_INPUTS); \
	fi

# Global and detailed routing, antenna repair and filler cells
route: cts
	@if $(STAMP) fresh $(BUILD)/route.stamp $(ROUTE_INPUTS); then \
	  echo "route: up to date"; \
	else \
	  $(ORFS) do-route && \
	  DEF_FROM=$(ORFS_RESULTS)/5_route.odb DEF_TO=$(BUILD)/route.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  $(GLOBAL_ROUTE_SUMMARY) && \
	  $(STAMP) save $(BUILD)/route.stamp $(ROUTE_INPUTS); \
	fi

# Final report, routed netlist and GDS merged with the cells' layouts
final: route
	@if $(STAMP) fresh $(BUILD)/final.stamp $(FINAL_INPUTS); then \
	  echo "final: up to date"; \
	else \
	  $(ORFS) do-finish do-gds && \
	  DEF_FROM=$(ORFS_RESULTS)/6_final.odb DEF_TO=$(BUILD)/final.def $(LAYOUT_RUN) flow/write_def.tcl && \
	  cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds && \
	  cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v && \
	  $(PYTHON) flow/vt_share.py $(BUILD)/final.def && \
	  $(STAMP) save $(BUILD)/final.stamp $(FINAL_INPUTS); \
	fi

# Timing ECO on the routed database, with sign-off's parasitics where they exist
# The DEF is written beside the stock flow's own, because the KLayout technology finds its
# LEF files relative to the DEF's folder, and a DEF streamed from elsewhere loses its vias.
ECO_SPEF_DIR ?=
ECO_INPUTS := $(BUILD)/final.stamp flow/eco.tcl flow/scan_enable.tcl tools/route_finish.tcl \
              $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)
eco: final
	@if $(STAMP) fresh $(BUILD)/eco.stamp $(ECO_INPUTS); then \
	  echo "eco: up to date"; \
	else \
	  KIT_PLATFORM=$(KIT_PLATFORM) VOQM_SDC=$(SDC) THREADS=$(THREADS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_FROM=$(ORFS_RESULTS)/6_final.odb ECO_TO=$(ORFS_RESULTS)/7_eco.odb ECO_DEF=$(BUILD)/eco.def \
	  ECO_STREAM_DEF=$(ORFS_RESULTS)/7_eco.def \
	  ECO_NETLIST=$(BUILD)/eco.v ECO_AFTER_ROUTE=$(ROUTE_FINISH) $(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 \
	    || { tail -20 $(BUILD)/eco.log; exit 1; }; \
	  $(MERGE_GDS) -rd in_def=$(ORFS_RESULTS)/7_eco.def -rd out_file=$(ORFS_RESULTS)/7_eco.gds \
	    > $(BUILD)/eco_gds.log 2>&1 || { tail -20 $(BUILD)/eco_gds.log; exit 1; }; \
	  cp $(ORFS_RESULTS)/7_eco.gds $(BUILD)/eco.gds && \
	  grep -E '^(tns|wns|worst slack)|^eco:|^route:' $(BUILD)/eco.log && \
	  $(STAMP) save $(BUILD)/eco.stamp $(ECO_INPUTS); \
	fi

# GDS of a DEF, merged with the cells' layouts as the stock flow does it
# The fake macros have no layout, so their cells may stay empty.
MERGE_GDS = KLAYOUT_CMD=$$(command -v klayout) GDS_ALLOW_EMPTY='fake.*' $(FLOW_HOME)/scripts/klayout.sh -zz \
  -rd design_name=$(DESIGN) \
  -rd in_files="$(KIT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd tech_file=$(ORFS_WORK)/objects/asap7/$(DESIGN)/base/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py

# Skew and insertion delay at the port registers, and the hold buffer count, after the tree
clock-report: cts
	@for corner in SS FF; do \
	  KIT_PLATFORM=$(KIT_PLATFORM) CLOCK_DB=$(ORFS_RESULTS)/4_cts.odb VOQM_SDC=$(SDC) CLOCK_CORNER=$$corner \
	    $(LAYOUT_RUN) scripts/report_clock.tcl > $(BUILD)/clock_$$corner.rpt 2>&1 || { tail -20 $(BUILD)/clock_$$corner.rpt; exit 1; }; \
	  grep '^report_clock:' $(BUILD)/clock_$$corner.rpt; \
	done
	$(PYTHON) scripts/count_hold_buffers.py $(BUILD)/cts.def

# The same on the ECO stage's routed layout, which sign-off reads, with extracted wires
clock-report-final: eco
	@for corner in SS FF; do \
	  KIT_PLATFORM=$(KIT_PLATFORM) CLOCK_DB=$(ORFS_RESULTS)/7_eco.odb VOQM_SDC=$(SDC) CLOCK_CORNER=$$corner CLOCK_EXTRACT=1 \
	    $(LAYOUT_RUN) scripts/report_clock.tcl > $(BUILD)/clock_final_$$corner.rpt 2>&1 || { tail -20 $(BUILD)/clock_final_$$corner.rpt; exit 1; }; \
	  grep '^report_clock:' $(BUILD)/clock_final_$$corner.rpt; \
	done
	$(PYTHON) scripts/count_hold_buffers.py $(BUILD)/eco.def

# Sign-off timing of the final layout
signoff-timing: final
	signoff run signoff/voqm.toml --only timing --out build/signoff-timing

# Sign-off slack, limits and clocks of the final layout
signoff-layout-timing: final
	signoff run signoff/voqm.toml --only slack,electrical,clocks --out build/signoff-flow

# Setup slack by clock at the slow corner, after placement
timing-place: place
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ORFS_RESULTS)/3_place.odb VOQM_SDC=$(SDC) \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(BUILD)/timing_place.rpt 2>&1 || { tail -20 $(BUILD)/timing_place.rpt; exit 1; }
	@grep '^timing:' $(BUILD)/timing_place.rpt

# Setup slack by clock at the slow corner, after the tree and on the routed layout
timing-stages: final
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ORFS_RESULTS)/4_cts.odb TIMING_TREE=1 VOQM_SDC=$(SDC) \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(BUILD)/timing_cts.rpt 2>&1 || { tail -20 $(BUILD)/timing_cts.rpt; exit 1; }
	@grep '^timing:' $(BUILD)/timing_cts.rpt
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ORFS_RESULTS)/6_final.odb TIMING_TREE=1 VOQM_SDC=$(SDC) \
	  TIMING_SPEF=$(abspath $(BUILD))/timing_final.spef \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(BUILD)/timing_final.rpt 2>&1 || { tail -20 $(BUILD)/timing_final.rpt; exit 1; }
	@grep '^timing:' $(BUILD)/timing_final.rpt

# Floorplan and scan targets
# The chains are checked on the ECO layout, because the clock tree stage orders them again.
check-targets: eco
	$(PYTHON) scripts/check_targets.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	  --chains $(BUILD)/eco.def --config $(FLOW_CONFIG) \
	  --lef $(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# Placed picture
picture: place
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@echo "picture: $(BUILD)/place.png"

# Routed picture
picture-final: final
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/final.png \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture_final.log 2>&1 || { tail -20 $(BUILD)/picture_final.log; exit 1; }
	@echo "picture: $(BUILD)/final.png"

# Picture of the ECO layout for runs/layout.png, scaled to 700 pixels wide
layout-picture: eco
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(BUILD)/eco.def PICTURE_PNG=$(BUILD)/eco.png \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture_eco.log 2>&1 || { tail -20 $(BUILD)/picture_eco.log; exit 1; }
	convert $(BUILD)/eco.png -resize 700x -colors 256 runs/layout.png
	@echo "picture: runs/layout.png"

# Setup and hold by clock on the ECO's routed layout, with extracted wires
timing-eco: eco
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ORFS_RESULTS)/7_eco.odb TIMING_TREE=1 VOQM_SDC=$(SDC) \
	  TIMING_SPEF=$(abspath $(BUILD))/timing_eco.spef \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(BUILD)/timing_eco.rpt 2>&1 || { tail -20 $(BUILD)/timing_eco.rpt; exit 1; }
	@grep '^timing:' $(BUILD)/timing_eco.rpt

# Routed result against the pending list: negative slack, router markers or overflow at the
# last global route must be listed
# The ECO's layout is the one that sign-off reads.
check-flow: timing-stages timing-eco
	$(PYTHON) scripts/check_flow.py $(BUILD)/timing_eco.rpt $(BUILD)/eco.log $(BUILD)/global_route.txt signoff/pending
