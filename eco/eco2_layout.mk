# ECO 2: metal-only layout stage on release 2.0's routed layout

ECO2 ?= build/eco2
ECO2_PATCH ?= $(ECO2)/patch.txt
ECO2_DB = $(ECO2)/eco2.odb
ECO2_RESULTS = $(abspath $(GRADE))/orfs/results/asap7/$(DESIGN)/base

# Layout that sign-off of release 2.0 judged
# The record holds the SHA-256 of build/grade/eco.def that the sign-off report of release
# 2.0 lists. Where that report is in the build folder, the start is compared with it too.
ECO2_START = $(GRADE)/eco.def
ECO2_START_RECORD := eco/release_2.0.sha256
ECO2_SIGNOFF_REPORT = $(SIGNOFF_OUT)/voqm_1g25/report.json

# Layers that the ECO must leave as they are: M1 under the cells' pins, and the power mesh
ECO2_HELD := M1 V7 M8 V8 M9
ECO2_LEF = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(GRADE_LEF)
ECO2_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: eco2-layout eco2-wires eco2-layout-picture eco2-clock-report eco2-timing eco2-start-record eco2-test

# Layout stage: the patch on release 2.0's layout, at the grade's pinned thread count
# The start is checked, the patch is applied and routed in a scratch session, the changed
# nets are spliced into the start's DEF, and the spliced layout is checked and written. The
# stream DEF is written beside the grade's own, because the KLayout technology finds its LEF
# files relative to the DEF's folder.
ECO2_INPUTS = $(ECO2_PATCH) $(ECO2_START) $(ECO2_START_RECORD) flow/eco_metal.tcl flow/eco_metal_write.tcl \
              flow/splice_def.py tools/route_finish.tcl build/kit/kit.hash $(ECO2)/layout.settings

eco2-layout: ORFS_WORK := $(abspath $(GRADE))/orfs
eco2-layout: eco1-src eco2-map
	$(GRADE_MAKE) eco
	@mkdir -p $(ECO2)/layout
	@echo "THREADS=$(GRADE_THREADS)" > $(ECO2)/layout.settings
	@if $(STAMP) fresh $(ECO2)/layout.stamp $(ECO2_INPUTS); then \
	  echo "eco2-layout: up to date"; \
	else \
	  sha256sum --check --strict --quiet $(ECO2_START_RECORD) || \
	    { echo "eco2-layout: $(ECO2_START) is not the layout that sign-off of release 2.0 judged"; exit 1; }; \
	  if [ -f $(ECO2_SIGNOFF_REPORT) ]; then \
	    $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	      $(ECO2_SIGNOFF_REPORT) $(ECO2_START) $$(sha256sum < $(ECO2_START) | cut -c1-64) || \
	      { echo "eco2-layout: $(ECO2_START) differs from the file that $(ECO2_SIGNOFF_REPORT) lists"; exit 1; }; \
	    echo "eco2-layout: start checked against $(ECO2_START_RECORD) and $(ECO2_SIGNOFF_REPORT)"; \
	  else \
	    echo "eco2-layout: start checked against $(ECO2_START_RECORD); there is no sign-off report at $(ECO2_SIGNOFF_REPORT)"; \
	  fi; \
	  rm -f $(ECO2)/eco2.* $(ECO2)/layout/* $(ECO2_RESULTS)/8_eco2.* && \
	  begin=$$SECONDS && \
	  KIT_PLATFORM=$(KIT_PLATFORM) THREADS=$(GRADE_THREADS) ECO_FROM=$(ECO2_START) ECO_PATCH=$(ECO2_PATCH) ECO_WORK=$(ECO2)/layout \
	  ECO_AFTER_ROUTE=$(ROUTE_FINISH) $(LAYOUT_RUN) flow/eco_metal.tcl > $(ECO2)/layout/route.log 2>&1 \
	    || { tail -20 $(ECO2)/layout/route.log; exit 1; }; \
	  routed=$$SECONDS && \
	  $(PYTHON) flow/splice_def.py --start $(ECO2_START) --routed $(ECO2)/layout/scratch.def \
	    --nets $(ECO2)/layout/changed_nets.txt --out $(ECO2)/eco2.def > $(ECO2)/layout/splice.log 2>&1 \
	    || { cat $(ECO2)/layout/splice.log; exit 1; }; \
	  KIT_PLATFORM=$(KIT_PLATFORM) THREADS=$(GRADE_THREADS) ECO_DEF=$(ECO2)/eco2.def ECO_WORK=$(ECO2)/layout ECO_TO=$(ECO2_DB) \
	  ECO_NETLIST=$(ECO2)/eco2.v ECO_STREAM_DEF=$(ECO2_RESULTS)/8_eco2.def \
	    $(LAYOUT_RUN) flow/eco_metal_write.tcl > $(ECO2)/layout/write.log 2>&1 \
	    || { tail -20 $(ECO2)/layout/write.log; exit 1; }; \
	  written=$$SECONDS && \
	  $(MERGE_GDS) -rd in_def=$(ECO2_RESULTS)/8_eco2.def -rd out_file=$(ECO2_RESULTS)/8_eco2.gds \
	    > $(ECO2)/layout/gds.log 2>&1 || { tail -20 $(ECO2)/layout/gds.log; exit 1; }; \
	  cp $(ECO2_RESULTS)/8_eco2.gds $(ECO2)/eco2.gds && \
	  cp $(ECO2)/layout/changed_nets.txt $(ECO2)/layout/used_spares.txt $(ECO2)/ && \
	  { grep '^global route:' $(ECO2)/layout/route.log; \
	    awk '/^Layer +Resource/ {table = 1} table {print} /^Total/ {table = 0}' $(ECO2)/layout/route.log; \
	  } > $(ECO2)/global_route.txt && \
	  { grep -h -E '^(eco_metal|splice_def|route|global route):' $(ECO2)/layout/route.log $(ECO2)/layout/splice.log \
	      $(ECO2)/layout/write.log; \
	    echo "eco_metal: patch and route $$((routed - begin)) s, splice, checks and views $$((written - routed)) s," \
	      "GDS merge $$((SECONDS - written)) s, $$((SECONDS - begin)) s in all at $(GRADE_THREADS) threads"; \
	  } > $(ECO2)/eco2.log && \
	  cat $(ECO2)/eco2.log && \
	  $(STAMP) save $(ECO2)/layout.stamp $(ECO2_INPUTS); \
	fi

# Wiring and masks of the ECO layout against release 2.0's
eco2-wires: eco2-layout
	$(ECO2_PYTHON) scripts/compare_wires.py --old $(ECO2_START) --new $(ECO2)/eco2.def --lef $(ECO2_LEF) \
	  --held $(ECO2_HELD) --gds $(GRADE)/eco.gds $(ECO2)/eco2.gds \
	  --lyt $(abspath $(GRADE))/orfs/objects/asap7/$(DESIGN)/base/klayout.lyt --threads $(GRADE_THREADS) \
	  --report $(ECO2)/wires.rpt 2>&1 | tee $(ECO2)/wires.log; exit $${PIPESTATUS[0]}

# Pictures of the ECO layout: the whole layout and a close view, with the used spare cells
# and the changed nets marked
# The layout viewer draws the marks only with its window, which always exits with status 0
# and stays open after an error, so it runs under a time limit and its images and log are
# checked.
eco2-layout-picture: eco2-layout
	rm -f $(ECO2)/eco2.png $(ECO2)/eco2_spares.png
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(ECO2)/eco2.def \
	  PICTURE_SPARES=$(ECO2)/used_spares.txt PICTURE_NETS=$(ECO2)/changed_nets.txt \
	  PICTURE_PNG=$(ECO2)/eco2.png PICTURE_ZOOM_PNG=$(ECO2)/eco2_spares.png \
	  timeout 600 openroad -gui -no_init flow/eco_picture.tcl > $(ECO2)/picture.log 2>&1 \
	  || { tail -20 $(ECO2)/picture.log; exit 1; }
	@grep '^picture:' $(ECO2)/picture.log
	@! grep -q '^picture: FAIL' $(ECO2)/picture.log && test -f $(ECO2)/eco2.png && test -f $(ECO2)/eco2_spares.png
	@echo "picture: $(ECO2)/eco2.png, $(ECO2)/eco2_spares.png"

# Port skew and macro clock lead of the ECO layout beside release 2.0's, with extracted wires
eco2-clock-report: eco2-layout
	$(GRADE_MAKE) clock-report-final
	@for corner in SS FF; do \
	  KIT_PLATFORM=$(KIT_PLATFORM) CLOCK_DB=$(ECO2_DB) VOQM_SDC=$(GRADE_SDC) CLOCK_CORNER=$$corner CLOCK_EXTRACT=1 \
	    $(LAYOUT_RUN) scripts/report_clock.tcl > $(ECO2)/clock_$$corner.rpt 2>&1 || { tail -20 $(ECO2)/clock_$$corner.rpt; exit 1; }; \
	  $(PYTHON) scripts/clock_beside.py --corner $$corner --labels "release 2.0" "ECO" \
	    --before $(GRADE)/clock_final_$$corner.rpt --after $(ECO2)/clock_$$corner.rpt || exit 1; \
	done

# Setup and hold by clock on the ECO layout, with extracted wires
eco2-timing: eco2-layout
	KIT_PLATFORM=$(KIT_PLATFORM) TIMING_DB=$(ECO2_DB) TIMING_TREE=1 VOQM_SDC=$(GRADE_SDC) \
	  TIMING_SPEF=$(abspath $(ECO2))/timing_eco2.spef \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(ECO2)/timing_eco2.rpt 2>&1 || { tail -20 $(ECO2)/timing_eco2.rpt; exit 1; }
	@grep '^timing:' $(ECO2)/timing_eco2.rpt

# The stage on patches that it must refuse, on release 2.0's layout
eco2-test: eco1-src
	$(GRADE_MAKE) eco
	LAYOUT_RUN="$(LAYOUT_RUN)" sh tests/eco2/test_patch_errors.sh $(ECO2_START)

# Record of the start, from the sign-off report of release 2.0
eco2-start-record:
	@test -f $(ECO2_SIGNOFF_REPORT) || { echo "eco2-start-record: no sign-off report at $(ECO2_SIGNOFF_REPORT)"; exit 1; }
	{ echo "# SHA-256 of release 2.0's routed layout as its sign-off report lists it"; \
	  echo "# Written by make eco2-start-record from $(ECO2_SIGNOFF_REPORT)"; \
	  $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]] + "  " + sys.argv[2])' \
	    $(ECO2_SIGNOFF_REPORT) $(ECO2_START); } > $(ECO2_START_RECORD)
	@cat $(ECO2_START_RECORD)
