# ECO 1: saturating counters, on the release 1.0 database

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO1_SRC_INPUTS := $(sort $(wildcard rtl/*.sv rtl/models/* tb/*)) tests/unit/icg_cell.sv eco/design.json $(ECO1_PATCHES)

.PHONY: eco1-src eco1-bench

# Patched copy of the RTL and testbench
# The copy is a root of its own for the bench script, with the design description's paths
# taken relative to it.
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

# Testbench of the patched design, in Verilator and the four-state simulator
eco1-bench: eco1-src
	cd $(ECO1_SRC) && BENCH_OUT=../bench SIMULATE="$(SIMULATE)" bash tb/run.sh
