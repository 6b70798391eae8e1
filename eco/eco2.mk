# Release 2.1: metal-only ECO on release 2.0's layout, made with its spare cells

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch $(wildcard eco/tb2.patch)
ECO2_SRC_INPUTS := $(sort $(wildcard rtl/*.sv rtl/models/* tb/*)) tests/unit/icg_cell.sv eco/design2.json $(ECO2_PATCHES)

.PHONY: eco2-src eco2-bench eco2-synth

# Patched copy of release 2.0's RTL and testbench
# Release 1.1's patches go first, since release 2.0 is release 1.1's RTL, then this ECO's.
eco2-src:
	@if $(STAMP) fresh $(ECO2)/src.stamp $(ECO2_SRC_INPUTS); then \
	  echo "eco2-src: up to date in $(ECO2_SRC)"; \
	else \
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests/unit && \
	  cp -r rtl tb $(ECO2_SRC)/ && cp tests/unit/icg_cell.sv $(ECO2_SRC)/tests/unit/ && \
	  for patch in $(ECO2_PATCHES); do \
	    echo "eco2-src: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO2_SRC) < $$patch || exit 1; \
	  done && \
	  sed 's|build/eco2/src/||g' eco/design2.json > $(ECO2_SRC)/design.json && \
	  $(STAMP) save $(ECO2)/src.stamp $(ECO2_SRC_INPUTS); \
	fi

# Testbench of the patched design in Verilator and the four-state simulator
eco2-bench: eco2-src
	cd $(ECO2_SRC) && BENCH_OUT=../bench SIMULATE="$(SIMULATE)" bash tb/run.sh

# Synthesis of the patched RTL at the grade's period
# Release 2.0's synthesis runs again first and must give its netlist byte for byte. Its
# operator choices then lead the patched run, so that unchanged logic maps as it did.
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
ECO2_SYNTH_INPUTS = $(ECO2)/src.stamp $(GRADE)/synth.stamp tools/synth.tcl tools/synth_eco.tcl $(GRADE_SDC) $(SDC_FILES)
ECO2_SYNTH = $(SYNTH_SETTINGS) SYNTH_TOP=$(DESIGN) KIT_PLATFORM=$(KIT_PLATFORM) SYNTH_SDC=$(GRADE_SDC) SYNTH_THREADS=$(THREADS)

eco2-synth: eco2-src grade-synth
	@if $(STAMP) fresh $(ECO2)/synth.stamp $(ECO2_SYNTH_INPUTS); then \
	  echo "eco2-synth: up to date"; \
	else \
	  mkdir -p $(ECO2)/release $(ECO2)/patched && \
	  echo "eco2-synth: release 2.0 again, writing its operator choices" && \
	  $(ECO2_SYNTH) SYNTH_SOURCES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))" SYNTH_NETLIST=$(ECO2)/release/synth.v \
	  SYNTH_REPORTS=$(ECO2)/release SYNTH_CHOICES=$(ECO2)/release/choices.txt \
	    $(SYNTHESIZE_ECO) > $(ECO2)/release/synth.log 2>&1 || { tail -20 $(ECO2)/release/synth.log; exit 1; }; \
	  cmp -s $(ECO2)/release/synth.v $(GRADE)/synth.v || \
	    { echo "eco2-synth: release 2.0's synthesis gave another netlist, so its choices do not belong to its layout"; exit 1; }; \
	  echo "eco2-synth: patched RTL, led by release 2.0's choices" && \
	  $(ECO2_SYNTH) SYNTH_SOURCES="$(ECO2_RTL)" SYNTH_NETLIST=$(ECO2)/synth.v SYNTH_REPORTS=$(ECO2)/patched \
	  SYNTH_LIKE=$(ECO2)/release/choices.txt \
	    $(SYNTHESIZE_ECO) > $(ECO2)/synth.log 2>&1 || { tail -20 $(ECO2)/synth.log; exit 1; }; \
	  $(PYTHON) kit/check_withdrawn.py build/kit $(ECO2)/synth.v && \
	  $(PYTHON) flow/vt_share.py $(ECO2)/synth.v && \
	  $(STAMP) save $(ECO2)/synth.stamp $(ECO2_SYNTH_INPUTS); \
	fi

# Patch on the spare cells of release 2.0's layout
# The functional difference comes register by register from the two netlists. Its added
# logic is mapped again, region by region, onto the kinds that the spare clusters there hold,
# and each gate then takes the nearest free spare of its kind.
ECO2_REGISTERS := u_drain.phase* g_bank*.u_bank.c_read_corrected* g_bank*.u_bank.c_visit_clean* \
                  g_bank*.u_bank.u_corrected* g_bank*.u_bank.s_write*
ECO2_NEW_REGISTERS := g_bank*.u_bank.c_visit_clean*
# The scanner state has too little slack for a gate on its next state, which is corrected
# through the scan mux instead
ECO2_OVERRIDE := u_drain.phase* g_bank*.u_bank.s_write*
ECO2_REGIONS := state:g_bank*:state_01s,state_23n,state_45s,state_67n,state_w:1 drain:u_drain*:regs,grant:1
ECO2_LIBERTY = $(filter-out %FAKE.lib,$(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
               $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
               $(KIT_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
ECO2_SPARE_LIBERTY = $(addprefix $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz \
                     INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz)
ECO2_SPARES := $(GRADE_HANDOFF)/spare_cells.csv
ECO2_MAP_INPUTS = $(ECO2)/synth.stamp $(GRADE)/eco.stamp $(ECO2_SPARES) flow/eco_diff.py flow/eco_spares.py \
                  tools/synth_spares.tcl eco/eco2.mk

.PHONY: eco2-map eco2-patch-timing

eco2-map: eco2-synth grade-spares
	@if $(STAMP) fresh $(ECO2)/map.stamp $(ECO2_MAP_INPUTS); then \
	  echo "eco2-map: up to date"; \
	else \
	  mkdir -p $(ECO2)/map && \
	  $(PYTHON) flow/eco_diff.py --old $(GRADE)/eco.v --new $(ECO2)/synth.v --def $(GRADE)/eco.def --inserted "scan_out*" \
	    --liberty $(ECO2_LIBERTY) --registers $(ECO2_REGISTERS) --new-registers $(ECO2_NEW_REGISTERS) --ignore "spare_*" --override $(ECO2_OVERRIDE) \
	    --prefix eco2_ --correct --patch $(ECO2)/map/difference.txt --report $(ECO2)/map/difference.rpt \
	    --unread $(ECO2)/map/unread.txt && \
	  $(PYTHON) flow/eco_spares.py cone --patch $(ECO2)/map/difference.txt --liberty $(ECO2_LIBERTY) \
	    --spares $(ECO2_SPARES) --spare-liberty $(ECO2_SPARE_LIBERTY) --region $(ECO2_REGIONS) --top eco2 \
	    --verilog $(ECO2)/map/cone --ports $(ECO2)/map/ports.json --dont-use $(ECO2)/map/barred && \
	  for region in $(foreach r,$(ECO2_REGIONS),$(firstword $(subst :, ,$(r)))); do \
	    echo "eco2-map: mapping region $$region onto spare kinds"; \
	    KIT_PLATFORM=$(KIT_PLATFORM) SPARE_DONT_USE=$(ECO2)/map/barred_$$region.txt SPARE_TOP=eco2_$$region \
	    SPARE_CONE=$(ECO2)/map/cone_$$region.v SPARE_NETLIST=$(ECO2)/map/mapped_$$region.v \
	      $(SYNTHESIZE_SPARES) > $(ECO2)/map/mapped_$$region.log 2>&1 || { tail -20 $(ECO2)/map/mapped_$$region.log; exit 1; }; \
	  done && \
	  $(PYTHON) flow/eco_spares.py assign --ports $(ECO2)/map/ports.json \
	    --mapped $(foreach r,$(ECO2_REGIONS),$(firstword $(subst :, ,$(r)))=$(ECO2)/map/mapped_$(firstword $(subst :, ,$(r))).v) \
	    --spares $(ECO2_SPARES) --def $(GRADE)/eco.def --old $(GRADE)/eco.v --register-near c_visit_clean=c_read_corrected \
	    --unread $(ECO2)/map/unread.txt --prefix eco2_ --out $(ECO2)/patch.txt --table $(ECO2)/spares_used.csv && \
	  $(STAMP) save $(ECO2)/map.stamp $(ECO2_MAP_INPUTS); \
	fi

# Timing of the patch before routing, at SS for setup and FF for hold
# Every untouched net keeps sign-off's parasitics of release 2.0, and the touched nets get
# wires estimated from where their pins stand. The path that sign-off found worst in release
# 2.0 is reported first, as the check of this set-up.
ECO2_SIGNOFF_PARASITICS = $(SIGNOFF_OUT)/voqm_1g25/parasitics
GRADE_ORFS_RESULTS = $(GRADE)/orfs/results/asap7/$(DESIGN)/base
ECO2_REFERENCE_PATH := g_bank[4].u_bank.u_state[19]$$_DFF_P_/D

eco2-patch-timing: eco2-map
	@mkdir -p $(ECO2)/timing
	@for corner in SS FF; do \
	  test -f $(ECO2_SIGNOFF_PARASITICS)/$$corner.spef || \
	    { echo "eco2-patch-timing: no sign-off parasitics $(ECO2_SIGNOFF_PARASITICS)/$$corner.spef; run make grade-signoff"; exit 1; }; \
	  KIT_PLATFORM=$(KIT_PLATFORM) ECO_TIMING_DB=$(abspath $(GRADE_ORFS_RESULTS))/7_eco.odb ECO_TIMING_CORNER=$$corner \
	  ECO_TIMING_SPEF=$(abspath $(ECO2_SIGNOFF_PARASITICS))/$$corner.spef VOQM_SDC=$(GRADE_SDC) PYTHON=$(PYTHON) \
	  ECO_PATCH=$(ECO2)/patch.txt ECO_TIMING_REFERENCE='$(ECO2_REFERENCE_PATH)' ECO_TIMING_WORK=$(ECO2)/timing \
	    $(LAYOUT_RUN) flow/eco_timing.tcl > $(ECO2)/timing/eco_$$corner.log 2>&1 || { tail -20 $(ECO2)/timing/eco_$$corner.log; exit 1; }; \
	  grep '^eco_timing:' $(ECO2)/timing/eco_$$corner.log; \
	done

# Hand-off views of release 2.1, with the spare listing that says what the ECO takes
ECO2_HANDOFF := build/handoff-eco2

.PHONY: eco2-handoff eco2-handoff-views eco2-handoff-load

eco2-handoff: eco2-layout
	$(GRADE_MAKE) eco2-handoff-views
	$(PYTHON) scripts/spare_cells.py --def $(ECO2)/eco2.def --out $(ECO2_HANDOFF)/spare_cells.csv --used $(ECO2)/spares_used.csv
	cp $(ECO2)/spares_used.csv $(ECO2_HANDOFF)/spares_used.csv

eco2-handoff-views:
	$(call HANDOFF_VIEWS,$(ECO2_HANDOFF),$(ECO2)/views,$(ECO2)/eco2.odb,$(ECO2)/eco2.def,$(ECO2)/eco2,$(ECO2)/layout.stamp)

# Load each view of release 2.1 once in a fresh session of the tool that reads it
eco2-handoff-load: eco2-handoff
	KIT_PLATFORM=$(KIT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" bash scripts/load_views.sh $(ECO2_HANDOFF)
include eco/eco2_layout.mk

# Own checks on the ECO 2 layout
# The routed result is held to the ECO's own global route of the touched nets, whose
# congestion table the layout stage writes, and to its router marker count.
.PHONY: checks-eco2 check-flow-eco2 scan-shift-eco2 four-state-eco2 equiv-eco2 vt-share-eco2

check-flow-eco2: eco2-timing
	$(PYTHON) scripts/check_flow.py --name voqm_1g25-eco2 $(ECO2)/timing_eco2.rpt $(ECO2)/eco2.log \
	  $(ECO2)/global_route.txt signoff/pending

scan-shift-eco2: eco2-layout
	SCAN_OUT=$(ECO2)/scan $(CHECK_ENV) bash scripts/scan_shift.sh $(ECO2)/eco2.v

four-state-eco2: eco2-layout
	FOUR_STATE_OUT=$(ECO2)/four_state $(CHECK_ENV) bash scripts/four_state.sh --rtl $(ECO2_SRC)/rtl --netlist $(ECO2)/synth.v
	FOUR_STATE_OUT=$(ECO2)/four_state_layout $(CHECK_ENV) bash scripts/four_state.sh --rtl $(ECO2_SRC)/rtl --netlist $(ECO2)/eco2.v

# Each spare flop that took a register's function gets that register's name in the checker's
# copy of the netlist. Without the names the search finds no relation between the registers
# and ends without an answer. The proof still takes every register as free, so a name only
# guides the search.
equiv-eco2: eco2-layout
	$(EQUIV_ENV) $(EQUIV_RUN) --design eco/design2.json --sdc $(GRADE_SDC) --like $(ECO2)/release/choices.txt \
	  --netlist $(ECO2)/eco2.v --synth-netlist $(ECO2)/synth.v --spares $(ECO2)/spares_used.csv \
	  --work $(ECO2)/equiv --budget $(EQUIV_BUDGET)

vt-share-eco2: eco2-layout
	$(PYTHON) kit/check_withdrawn.py build/kit $(ECO2)/synth.v $(ECO2)/eco2.v
	$(PYTHON) flow/vt_share.py $(ECO2)/eco2.v

checks-eco2: check-flow-eco2 eco2-wires eco2-clock-report scan-shift-eco2 four-state-eco2 equiv-eco2 vt-share-eco2
	$(PYTHON) scripts/count_hold_buffers.py $(ECO2)/eco2.def

# Whole sign-off of release 2.1 from its layout
# The project's own checks run first and the sign-off command last, so that every failure
# is seen in one pass.
.PHONY: eco2-signoff eco2-release

eco2-signoff: eco2-handoff
	$(MAKE) --no-print-directory checks-eco2 kit-check
	signoff run signoff/voqm_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/voqm_1g25-eco2

# Release 2.1: the whole sign-off under the release bars, with nothing open
eco2-release:
	$(MAKE) --no-print-directory eco2-signoff SIGNOFF_FLAGS=--release
