# Hand-off views, all from the ECO database

HANDOFF := build/handoff
VIEWS := $(BUILD)/views
ECO_DB := $(ORFS_RESULTS)/7_eco.odb
HANDOFF_INPUTS := $(SDC_FILES) $(SDC_SHIFT) flow/handoff.mk flow/view_sdc.tcl flow/views.tcl \
                  flow/view_abstract.tcl scripts/check_lef.py scripts/pin_order.tcl scripts/memory_map.tcl \
                  scripts/handoff_files.sh

.PHONY: handoff handoff-load test-handoff

# Views of one routed database
# Arguments: output folder, work folder, database, DEF, GDS and netlist path without the
# extension, and the stamp of the stage that wrote them.
define HANDOFF_VIEWS
	@if $(STAMP) fresh $(2)/handoff.stamp $(HANDOFF_INPUTS) $(6); then \
	  echo "handoff: up to date in $(1)"; \
	else \
	  rm -rf $(1) && mkdir -p $(1) $(2) && \
	  echo "handoff: constraints by mode" && \
	  VIEW_MODE=func VIEW_SDC=$(SDC) VIEW_OUT=$(1)/voqm_func.sdc VIEW_WORK=$(2) \
	    KIT_PLATFORM=$(KIT_PLATFORM) VIEW_DB=$(3) THREADS=$(THREADS) $(LAYOUT_RUN) flow/view_sdc.tcl > $(2)/sdc_func.log 2>&1 || { tail -20 $(2)/sdc_func.log; exit 1; }; \
	  VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) VIEW_OUT=$(1)/voqm_shift.sdc VIEW_WORK=$(2) \
	    KIT_PLATFORM=$(KIT_PLATFORM) VIEW_DB=$(3) THREADS=$(THREADS) $(LAYOUT_RUN) flow/view_sdc.tcl > $(2)/sdc_shift.log 2>&1 || { tail -20 $(2)/sdc_shift.log; exit 1; }; \
	  grep -v '^set_driving_cell' $(1)/voqm_func.sdc > $(2)/voqm_model.sdc && \
	  for corner in SS TT FF; do \
	    echo "handoff: timing model and parasitics at $$corner"; \
	    VIEW_SDC=$(2)/voqm_model.sdc VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(1)) \
	      KIT_PLATFORM=$(KIT_PLATFORM) VIEW_DB=$(3) THREADS=$(THREADS) $(LAYOUT_RUN) flow/views.tcl > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	  done && \
	  echo "handoff: abstract" && \
	  VIEW_LEF=$(1)/voqm.lef KIT_PLATFORM=$(KIT_PLATFORM) VIEW_DB=$(3) THREADS=$(THREADS) $(LAYOUT_RUN) flow/view_abstract.tcl > $(2)/abstract.log 2>&1 \
	    || { tail -20 $(2)/abstract.log; exit 1; }; \
	  $(PYTHON) scripts/check_lef.py --lef $(1)/voqm.lef --def $(4) \
	    --tech $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef && \
	  echo "handoff: pin order and memory map" && \
	  TABLE_OUT=$(1)/pin_order.csv TABLE_DB=$(3) $(LAYOUT_RUN) scripts/pin_order.tcl > $(2)/pin_order.log 2>&1 \
	    || { tail -20 $(2)/pin_order.log; exit 1; }; \
	  TABLE_OUT=$(1)/memory_map.csv TABLE_DB=$(3) $(LAYOUT_RUN) scripts/memory_map.tcl > $(2)/memory_map.log 2>&1 \
	    || { tail -20 $(2)/memory_map.log; exit 1; }; \
	  cp $(5).gds $(1)/voqm.gds && cp $(3) $(1)/voqm.odb && \
	  cp $(4) $(1)/voqm.def && cp $(5).v $(1)/voqm.v && \
	  bash scripts/handoff_files.sh $(1) && \
	  $(STAMP) save $(2)/handoff.stamp $(HANDOFF_INPUTS) $(6); \
	fi
endef

handoff: eco
	$(call HANDOFF_VIEWS,$(HANDOFF),$(VIEWS),$(ECO_DB),$(BUILD)/eco.def,$(BUILD)/eco,$(BUILD)/eco.stamp)

# Load each view once in a fresh session of the tool that reads it
handoff-load: handoff
	KIT_PLATFORM=$(KIT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" bash scripts/load_views.sh $(HANDOFF)

# The abstract check on planted faults
test-handoff: handoff
	bash tests/test_check_lef.sh
