# tm_clk 1.25 GHz study: release 1.1's RTL with the study's constraints, in build/study
# The release's flow runs unchanged, with the build folder, layout settings, constraints and
# RTL given on its command line.

STUDY := build/study
STUDY_SDC := study/voqm_func.sdc
STUDY_MAKE = $(MAKE) --no-print-directory BUILD=$(STUDY) FLOW_CONFIG=study/config.mk SDC=$(STUDY_SDC) \
             SDC_FILES="$(SDC_FILES) $(STUDY_SDC)" RTL_SOURCES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))"

.PHONY: study-synth study-place study-cts study-global-route study-route study-classes-place study-classes-cts \
        study-classes-global-route study-classes-final study-classes-release \
        study-signoff study-picture global-route

# Synthesis of release 1.1's RTL for 800 ps
study-synth: eco1-src
	$(STUDY_MAKE) synth

# Placement, with the slack by clock and by path class
study-place: eco1-src
	$(STUDY_MAKE) place timing-place study-classes-place

# Clock tree, with skew, insertion delay and hold buffers
study-cts: eco1-src
	$(STUDY_MAKE) cts clock-report study-classes-cts

# Global route only, with its congestion
study-global-route: eco1-src
	$(STUDY_MAKE) global-route study-classes-global-route

# Global route of whichever build the command line names
GLOBAL_ROUTE_INPUTS := $(BUILD)/cts.stamp flow/global_route_setup.tcl flow/global_route_report.tcl
global-route: cts
	@if $(STAMP) fresh $(BUILD)/global_route.stamp $(GLOBAL_ROUTE_INPUTS); then \
	  echo "global-route: up to date"; \
	else \
	  $(ORFS) do-grt && \
	  grep '^global route:' $(ORFS_LOGS)/5_1_grt.log | tee $(BUILD)/global_route.txt && \
	  grep -A11 'Final congestion report' $(ORFS_LOGS)/5_1_grt.log | tail -n +2 | tee -a $(BUILD)/global_route.txt && \
	  $(PYTHON) flow/congestion_map.py --def $(BUILD)/cts.def --congestion $(ORFS_REPORTS)/congestion.rpt \
	    --lef $(KIT_PLATFORM)/lef/fakeram_256x64.lef $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef \
	    --out $(BUILD)/congestion.png && \
	  $(STAMP) save $(BUILD)/global_route.stamp $(GLOBAL_ROUTE_INPUTS); \
	fi

# Detailed routing and the final layout, with setup by class at SS and hold by class at FF on
# the extracted wires
study-route: eco1-src
	$(STUDY_MAKE) final study-classes-final

# Slack by path class at each stage
CLASSES = KIT_PLATFORM=$(KIT_PLATFORM) VOQM_SDC=$(SDC) $(LAYOUT_RUN) study/path_classes.tcl
study-classes-place:
	CLASS_DB=$(ORFS_RESULTS)/3_place.odb $(CLASSES) > $(BUILD)/classes_place.rpt 2>&1 \
	  || { tail -20 $(BUILD)/classes_place.rpt; exit 1; }
	@grep '^class:' $(BUILD)/classes_place.rpt

study-classes-cts:
	CLASS_DB=$(ORFS_RESULTS)/4_cts.odb CLASS_TREE=1 $(CLASSES) > $(BUILD)/classes_cts.rpt 2>&1 \
	  || { tail -20 $(BUILD)/classes_cts.rpt; exit 1; }
	@grep '^class:' $(BUILD)/classes_cts.rpt

study-classes-global-route:
	CLASS_DB=$(ORFS_RESULTS)/5_1_grt.odb CLASS_TREE=1 CLASS_GLOBAL_ROUTE=1 \
	  $(CLASSES) > $(BUILD)/classes_global_route.rpt 2>&1 || { tail -20 $(BUILD)/classes_global_route.rpt; exit 1; }
	@grep '^class:' $(BUILD)/classes_global_route.rpt

study-classes-final:
	for corner in SS FF; do \
	  CLASS_DB=$(ORFS_RESULTS)/6_final.odb CLASS_TREE=1 CLASS_CORNER=$$corner CLASS_SPEF=$(abspath $(BUILD))/final_$$corner.spef \
	    $(CLASSES) > $(BUILD)/classes_final_$$corner.rpt 2>&1 || { tail -20 $(BUILD)/classes_final_$$corner.rpt; exit 1; }; \
	  grep '^class:' $(BUILD)/classes_final_$$corner.rpt; \
	done

# Release 1.1's own routed layout, unchanged, timed at 800 ps on its extracted wires, and at its
# own 870 ps to compare these reports with the sign-off command's figures
study-classes-release: eco1
	@mkdir -p $(STUDY)
	CLASS_DB=$(ECO1_DB) CLASS_TREE=1 CLASS_SPEF=$(abspath $(STUDY))/release_SS.spef \
	  KIT_PLATFORM=$(KIT_PLATFORM) VOQM_SDC=$(STUDY_SDC) $(LAYOUT_RUN) study/path_classes.tcl \
	  > $(STUDY)/classes_release.rpt 2>&1 || { tail -20 $(STUDY)/classes_release.rpt; exit 1; }
	@grep '^class:' $(STUDY)/classes_release.rpt
	CLASS_DB=$(ECO1_DB) CLASS_TREE=1 CLASS_SPEF=$(abspath $(STUDY))/release_870_SS.spef \
	  KIT_PLATFORM=$(KIT_PLATFORM) VOQM_SDC=$(SDC) $(LAYOUT_RUN) study/path_classes.tcl \
	  > $(STUDY)/classes_release_870.rpt 2>&1 || { tail -20 $(STUDY)/classes_release_870.rpt; exit 1; }
	@grep '^class:' $(STUDY)/classes_release_870.rpt

# Sign-off configuration of the study, written from the release's
# The release's limits and settings, with tm_clk at 800 ps, the macros' power scaled to that
# rate (4.35 and 5.44 mW), the study's functional constraints and the workload at 800 ps. It serves the study's own
# timing, power and drop figures and signs nothing off.
STUDY_CONFIG := $(STUDY)/voqm_study.toml
$(STUDY_CONFIG): signoff/voqm.limits.toml signoff/voqm_common.toml study/study.mk
	@mkdir -p $(STUDY)
	{ echo '# Written by make from signoff/voqm.limits.toml and signoff/voqm_common.toml for the 800 ps study'; \
	  echo 'name = "voqm-study"'; \
	  echo 'design = "eco/design.json"'; \
	  echo 'patience = 3'; \
	  sed -e 's/^period_ns = 0\.870$$/period_ns = 0.800/' -e 's/^fakeram_256x64 = 4\.0$$/fakeram_256x64 = 4.35/' \
	      -e 's/^fakeregfile_128x64 = 5\.0$$/fakeregfile_128x64 = 5.44/' signoff/voqm.limits.toml; \
	  sed -e 's|^sdc = \["constraints/voqm_func.sdc"\]$$|sdc = ["$(STUDY_SDC)"]|' signoff/voqm_common.toml; \
	  printf '\n[files]\nsynth = "$(STUDY)/synth.v"\ndef = "$(STUDY)/final.def"\ngds = "$(STUDY)/final.gds"\n'; \
	  printf '\n# The workload at the study period, with fab_clk at the bench default of 1.250 ns\n'; \
	  printf '[power]\nworkload = "test=workload +period_ns=0.8"\n'; \
	} > $@.new
	@for line in 'period_ns = 0.800' 'fakeram_256x64 = 4.35' 'fakeregfile_128x64 = 5.44' 'sdc = ["$(STUDY_SDC)"]'; do \
	  [ "$$(grep -cxF "$$line" $@.new)" = 1 ] || { echo "study: '$$line' is not in the written configuration once"; exit 1; }; \
	done
	@! grep -q 'period_ns = 0.870\|constraints/voqm_func.sdc' $@.new || { echo "study: a release setting is left in $@"; exit 1; }
	mv $@.new $@
	signoff validate $@

# Sign-off's timing, electrical, clock, power and drop checks on the study's routed layout
study-signoff: $(STUDY_CONFIG) eco1-src
	signoff run $(STUDY_CONFIG) --only slack,electrical,clocks,power,ir -j $(THREADS) --out $(STUDY)/signoff

# Picture of the study's routed layout
study-picture: eco1-src
	$(STUDY_MAKE) picture-final
