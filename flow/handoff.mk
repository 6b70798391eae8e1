# Hand-off views, all from the ECO database

HANDOFF := build/handoff
VIEWS := $(BUILD)/views
ECO_DB := $(ORFS_RESULTS)/7_eco.odb


VIEW_RUN = KIT_PLATFORM=$(KIT_PLATFORM) VIEW_DB=$(ECO_DB) THREADS=$(THREADS) $(LAYOUT_RUN)
TABLE_RUN = TABLE_DB=$(ECO_DB) $(LAYOUT_RUN)
HANDOFF_INPUTS := $(BUILD)/eco.stamp $(SDC_FILES) $(SDC_SHIFT) flow/handoff.mk flow/view_sdc.tcl flow/views.tcl \
                  flow/view_abstract.tcl scripts/check_lef.py scripts/pin_order.tcl scripts/memory_map.tcl \
                  scripts/handoff_files.sh

.PHONY: handoff handoff-load test-handoff

handoff: eco
	@if $(STAMP) fresh $(VIEWS)/handoff.stamp $(HANDOFF_INPUTS); then \
	  echo "handoff: up to date in $(HANDOFF)"; \
	else \
	  rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(VIEWS) && \
	  echo "handoff: constraints by mode" && \
	  VIEW_MODE=func VIEW_SDC=$(SDC) VIEW_OUT=$(HANDOFF)/voqm_func.sdc VIEW_WORK=$(VIEWS) \
	    $(VIEW_RUN) flow/view_sdc.tcl > $(VIEWS)/sdc_func.log 2>&1 || { tail -20 $(VIEWS)/sdc_func.log; exit 1; }; \
	  VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) VIEW_OUT=$(HANDOFF)/voqm_shift.sdc VIEW_WORK=$(VIEWS) \
	    $(VIEW_RUN) flow/view_sdc.tcl > $(VIEWS)/sdc_shift.log 2>&1 || { tail -20 $(VIEWS)/sdc_shift.log; exit 1; }; \
	  grep -v '^set_driving_cell' $(HANDOFF)/voqm_func.sdc > $(VIEWS)/voqm_model.sdc && \
	  for corner in SS TT FF; do \
	    echo "handoff: timing model and parasitics at $$corner"; \
	    VIEW_SDC=$(VIEWS)/voqm_model.sdc VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(HANDOFF)) \
	      $(VIEW_RUN) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	  done && \
	  echo "handoff: abstract" && \
	  VIEW_LEF=$(HANDOFF)/voqm.lef $(VIEW_RUN) flow/view_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS)/abstract.log; exit 1; }; \
	  $(PYTHON) scripts/check_lef.py --lef $(HANDOFF)/voqm.lef --def $(BUILD)/eco.def \
	    --tech $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef && \
	  echo "handoff: pin order and memory map" && \
	  TABLE_OUT=$(HANDOFF)/pin_order.csv $(TABLE_RUN) scripts/pin_order.tcl > $(VIEWS)/pin_order.log 2>&1 \
	    || { tail -20 $(VIEWS)/pin_order.log; exit 1; }; \
	  TABLE_OUT=$(HANDOFF)/memory_map.csv $(TABLE_RUN) scripts/memory_map.tcl > $(VIEWS)/memory_map.log 2>&1 \
	    || { tail -20 $(VIEWS)/memory_map.log; exit 1; }; \
	  cp $(BUILD)/eco.gds $(HANDOFF)/voqm.gds && cp $(ECO_DB) $(HANDOFF)/voqm.odb && \
	  cp $(BUILD)/eco.def $(HANDOFF)/voqm.def && cp $(BUILD)/eco.v $(HANDOFF)/voqm.v && \
	  bash scripts/handoff_files.sh $(HANDOFF) && \
	  $(STAMP) save $(VIEWS)/handoff.stamp $(HANDOFF_INPUTS); \
	fi

# Load each view once in a fresh session of the tool that reads it
handoff-load: handoff
	KIT_PLATFORM=$(KIT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" bash scripts/load_views.sh $(HANDOFF)

# The abstract check on planted faults
test-handoff: handoff
	bash tests/test_check_lef.sh
