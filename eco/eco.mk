# ECO 1: saturating counters, on the release 1.0 database

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO1_SRC_INPUTS := $(sort $(wildcard rtl/*.sv rtl/models/* tb/*)) tests/unit/icg_cell.sv eco/design.json $(ECO1_PATCHES)

.PHONY: eco1-src eco1-bench eco1-counter-bench eco1-synth eco1-diff eco1 handoff-eco1 handoff-load-eco1 layout-picture-eco1

# Patched copy of the RTL and testbench
# The copy is a root of its own for the bench script, with the design description's paths
# taken relative to it. eco/tb.patch is written by git diff from tb/ to an edited copy of the
# patched tb/, with the a/ and b/ prefixes that patch -p1 takes here.
eco1-src:
	@if $(STAMP) fresh $(ECO1)/src.stamp $(ECO1_SRC_INPUTS); then \
	  echo "eco1-src: up to date in $(ECO1_SRC)"; \
	else \
	  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests/unit && \
	  cp -r rtl tb $(ECO1_SRC)/ && cp tests/unit/icg_cell.sv $(ECO1_SRC)/tests/unit/ && \
	  for patch in $(ECO1_PATCHES); do \
	    echo "eco1-src: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO1_SRC) < $$patch || exit 1; \
	  done && \
	  sed 's|build/eco1/src/||g' eco/design.json > $(ECO1_SRC)/design.json && \
	  $(STAMP) save $(ECO1)/src.stamp $(ECO1_SRC_INPUTS); \
	fi

# Testbench of the patched design, in Verilator and the four-state simulator, with the
# counter testbench, which takes every counter to all ones
eco1-bench: eco1-src
	cd $(ECO1_SRC) && BENCH_OUT=../bench SIMULATE="$(SIMULATE)" bash tb/run.sh

# The counter testbench alone, for CI, where the sign-off command runs the main bench
eco1-counter-bench: eco1-src
	cd $(ECO1_SRC) && BENCH_ONLY=counter BENCH_OUT=../bench-counter SIMULATE="$(SIMULATE)" bash tb/run.sh

# Synthesis of the patched RTL
# Release 1.0's synthesis runs again first and must give its netlist byte for byte. Its
# operator choices then lead the patched run, so that unchanged logic maps as it did.
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_SYNTH_INPUTS = $(ECO1)/src.stamp $(SYNTH_INPUTS) $(BUILD)/synth.settings

eco1-synth: eco1-src synth
	@if $(STAMP) fresh $(ECO1)/synth.stamp $(ECO1_SYNTH_INPUTS); then \
	  echo "eco1-synth: up to date"; \
	else \
	  mkdir -p $(ECO1)/release $(ECO1)/patched && \
	  echo "eco1-synth: release 1.0 again, writing its operator choices" && \
	  $(SYNTH_SETTINGS) SYNTH_TOP=$(DESIGN) KIT_PLATFORM=$(KIT_PLATFORM) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC) \
	  SYNTH_NETLIST=$(ECO1)/release/synth.v SYNTH_REPORTS=$(ECO1)/release SYNTH_THREADS=$(THREADS) \
	  SYNTH_CHOICES=$(ECO1)/release/choices.txt \
	    $(SYNTHESIZE_ECO) > $(ECO1)/release/synth.log 2>&1 || { tail -20 $(ECO1)/release/synth.log; exit 1; }; \
	  cmp -s $(ECO1)/release/synth.v $(BUILD)/synth.v || \
	    { echo "eco1-synth: release 1.0's synthesis gave another netlist, so its choices do not belong to the database"; exit 1; }; \
	  echo "eco1-synth: patched RTL, led by release 1.0's choices" && \
	  $(SYNTH_SETTINGS) SYNTH_TOP=$(DESIGN) KIT_PLATFORM=$(KIT_PLATFORM) SYNTH_SOURCES="$(ECO1_RTL)" SYNTH_SDC=$(SDC) \
	  SYNTH_NETLIST=$(ECO1)/synth.v SYNTH_REPORTS=$(ECO1)/patched SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIKE=$(ECO1)/release/choices.txt \
	    $(SYNTHESIZE_ECO) > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; exit 1; }; \
	  $(PYTHON) kit/check_withdrawn.py build/kit $(ECO1)/synth.v && \
	  $(PYTHON) flow/vt_share.py $(ECO1)/synth.v && \
	  $(STAMP) save $(ECO1)/synth.stamp $(ECO1_SYNTH_INPUTS); \
	fi

# Patch for the layout: the changed registers' next-state logic, down to nets that the
# release 1.0 database already has
# Only the counters' registers may change function; any other register stops the stage.
ECO1_REGISTERS := u_counters.count* u_fabric_link.grant_lost*
ECO1_LIBERTY = $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
               $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
               $(KIT_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
ECO1_DIFF_INPUTS = $(ECO1)/synth.stamp $(BUILD)/eco.stamp flow/eco_diff.py

eco1-diff: eco1-synth eco
	@if $(STAMP) fresh $(ECO1)/diff.stamp $(ECO1_DIFF_INPUTS); then \
	  echo "eco1-diff: up to date"; \
	else \
	  $(PYTHON) flow/eco_diff.py --old $(BUILD)/eco.v --new $(ECO1)/synth.v --def $(BUILD)/eco.def --inserted "scan_out*" \
	    --liberty $(ECO1_LIBERTY) --registers $(ECO1_REGISTERS) --prefix eco1_ --correct \
	    --patch $(ECO1)/patch.txt --report $(ECO1)/patch.rpt && \
	  cat $(ECO1)/patch.rpt && \
	  $(STAMP) save $(ECO1)/diff.stamp $(ECO1_DIFF_INPUTS); \
	fi

# Layout stage: the patch on release 1.0's timing ECO database
# The DEF for the GDS is written beside the stock flow's own, because the KLayout technology
# finds its LEF files relative to the DEF's folder.
ECO1_DB := $(ORFS_RESULTS)/8_eco1.odb
ECO1_INPUTS = $(ECO1)/diff.stamp flow/eco_patch.tcl flow/scan_enable.tcl tools/route_finish.tcl

eco1: eco1-diff
	@if $(STAMP) fresh $(ECO1)/eco1.stamp $(ECO1_INPUTS); then \
	  echo "eco1: up to date"; \
	else \
	  mkdir -p $(ECO1)/layout && \
	  KIT_PLATFORM=$(KIT_PLATFORM) VOQM_SDC=$(SDC) THREADS=$(THREADS) ECO_PATCH=$(ECO1)/patch.txt \
	  ECO_FROM=$(ORFS_RESULTS)/7_eco.odb ECO_TO=$(ECO1_DB) ECO_DEF=$(ECO1)/eco1.def \
	  ECO_STREAM_DEF=$(ORFS_RESULTS)/8_eco1.def ECO_LOG_DIR=$(ECO1)/layout ECO_SPEF=$(abspath $(ECO1))/eco1.spef \
	  ECO_NETLIST=$(ECO1)/eco1.v ECO_AFTER_ROUTE=$(ROUTE_FINISH) $(LAYOUT_RUN) flow/eco_patch.tcl > $(ECO1)/eco1.log 2>&1 \
	    || { tail -20 $(ECO1)/eco1.log; exit 1; }; \
	  $(MERGE_GDS) -rd in_def=$(ORFS_RESULTS)/8_eco1.def -rd out_file=$(ORFS_RESULTS)/8_eco1.gds \
	    > $(ECO1)/eco1_gds.log 2>&1 || { tail -20 $(ECO1)/eco1_gds.log; exit 1; }; \
	  cp $(ORFS_RESULTS)/8_eco1.gds $(ECO1)/eco1.gds && \
	  grep -E '^(tns|wns|worst slack)|^eco_patch:|^route:' $(ECO1)/eco1.log && \
	  $(STAMP) save $(ECO1)/eco1.stamp $(ECO1_INPUTS); \
	fi

# Hand-off views from the ECO 1 layout
handoff-eco1: eco1
	$(call HANDOFF_VIEWS,build/handoff-eco1,$(ECO1)/views,$(ECO1_DB),$(ECO1)/eco1.def,$(ECO1)/eco1,$(ECO1)/eco1.stamp)

# Own checks on the ECO 1 layout
# The ECO reroutes only the nets that it touched, through an incremental global route that
# writes no congestion report, so the overflow item reads release 1.0's last global route.
.PHONY: timing-eco1 check-flow-eco1 check-targets-eco1 scan-shift-eco1 four-state-eco1 four-state-eco1-layout \
        equiv-eco1 clock-report-eco1 vt-share-eco1 checks-eco1

timing-eco1: eco1
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ECO1_DB) TIMING_TREE=1 VOQM_SDC=$(SDC) \
	  TIMING_SPEF=$(abspath $(ECO1))/timing_eco1.spef \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(ECO1)/timing_eco1.rpt 2>&1 || { tail -20 $(ECO1)/timing_eco1.rpt; exit 1; }
	@grep '^timing:' $(ECO1)/timing_eco1.rpt

check-flow-eco1: timing-eco1 route
	$(PYTHON) scripts/check_flow.py $(ECO1)/timing_eco1.rpt $(ECO1)/eco1.log $(BUILD)/global_route.txt signoff/pending

check-targets-eco1: eco1
	$(PYTHON) scripts/check_targets.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	  --chains $(ECO1)/eco1.def --config $(FLOW_CONFIG) \
	  --lef $(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

scan-shift-eco1: eco1
	$(CHECK_ENV) bash scripts/scan_shift.sh $(ECO1)/eco1.v

four-state-eco1: eco1-synth
	FOUR_STATE_OUT=$(ECO1)/four_state $(CHECK_ENV) bash scripts/four_state.sh --rtl $(ECO1_SRC)/rtl --netlist $(ECO1)/synth.v

# Power-up of the ECO layout's own netlist, with its hold buffers and patch cells
four-state-eco1-layout: eco1
	FOUR_STATE_OUT=$(ECO1)/four_state_layout $(CHECK_ENV) bash scripts/four_state.sh --rtl $(ECO1_SRC)/rtl --netlist $(ECO1)/eco1.v

equiv-eco1: eco1
	$(EQUIV_ENV) $(EQUIV_RUN) --design eco/design.json --like $(ECO1)/release/choices.txt \
	  --netlist $(ECO1)/eco1.v --synth-netlist $(ECO1)/synth.v \
	  --work $(ECO1)/equiv --budget $(EQUIV_BUDGET)

clock-report-eco1: eco1
	@for corner in SS FF; do \
	  KIT_PLATFORM=$(KIT_PLATFORM) CLOCK_DB=$(ECO1_DB) VOQM_SDC=$(SDC) CLOCK_CORNER=$$corner CLOCK_EXTRACT=1 \
	    $(LAYOUT_RUN) scripts/report_clock.tcl > $(ECO1)/clock_$$corner.rpt 2>&1 || { tail -20 $(ECO1)/clock_$$corner.rpt; exit 1; }; \
	  grep '^report_clock:' $(ECO1)/clock_$$corner.rpt; \
	done
	$(PYTHON) scripts/count_hold_buffers.py $(ECO1)/eco1.def

vt-share-eco1: eco1
	$(PYTHON) kit/check_withdrawn.py build/kit $(ECO1)/synth.v $(ECO1)/eco1.v
	$(PYTHON) flow/vt_share.py $(ECO1)/eco1.v

# Every own check on the ECO 1 layout, as sign-off needs them
checks-eco1: check-flow-eco1 check-targets-eco1 scan-shift-eco1 four-state-eco1 four-state-eco1-layout equiv-eco1 \
             clock-report-eco1 vt-share-eco1

# Load each ECO 1 view once in a fresh session of the tool that reads it
handoff-load-eco1: handoff-eco1
	KIT_PLATFORM=$(KIT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" bash scripts/load_views.sh build/handoff-eco1

# Picture of the ECO 1 layout for runs/layout.png, scaled to 700 pixels wide
layout-picture-eco1: eco1
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(ECO1)/eco1.def PICTURE_PNG=$(ECO1)/eco1.png \
	  openroad -exit flow/picture.tcl > $(ECO1)/picture.log 2>&1 || { tail -20 $(ECO1)/picture.log; exit 1; }
	convert $(ECO1)/eco1.png -resize 700x -colors 256 runs/layout.png
	@echo "picture: runs/layout.png"
