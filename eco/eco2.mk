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
