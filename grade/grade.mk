# Release 2.2: the 1.25 GHz grade, in build/grade
# The RTL goes through the flow stages with the grade's constraints, layout settings and
# spare cells, given on the flow's command line.

GRADE := build/grade
GRADE_SDC := grade/voqm_func.sdc
GRADE_SDC_SHIFT := grade/voqm_shift.sdc
GRADE_CONFIG := signoff/voqm_1g25.toml
GRADE_HANDOFF := build/handoff-grade
# The layout repeats exactly only at one thread count, so the grade's is pinned, at one that
# leaves room for the function checks at 8 beside it.
GRADE_THREADS := 4
GRADE_MAKE = $(MAKE) --no-print-directory THREADS=$(GRADE_THREADS) BUILD=$(GRADE) FLOW_CONFIG=grade/config.mk SDC=$(GRADE_SDC) \
             SDC_SHIFT=$(GRADE_SDC_SHIFT) SDC_FILES="$(SDC_FILES) $(GRADE_SDC)" LAYOUT_HOOKS="grade/spares.tcl grade/global_route_setup.tcl" \
             HANDOFF=$(GRADE_HANDOFF)
GRADE_LEF = $(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
            fakeram_256x64.lef fakeregfile_128x64.lef)

# Utilization over the L core, bounded for the grade
# The release's 62% fixed the outline at its RTL freeze. The grade keeps that outline and
# adds its synthesis at 800 ps and its spare cells inside it, so its floorplan and placed
# utilization is held to a band of its own around the figure that its first full pass gave.
GRADE_UTILIZATION := 0.62 0.66

.PHONY: grade-synth grade-place grade-cts grade-global-route grade-route grade-eco grade-classes-place \
        grade-classes-cts grade-classes-global-route grade-classes-final grade-picture grade-layout-picture grade-spares \
        grade-handoff grade-handoff-load grade-checks grade-early grade-signoff grade-release

# Synthesis for 800 ps
grade-synth:
	$(GRADE_MAKE) synth

# Placement, with the slack by clock and by path class
grade-place:
	$(GRADE_MAKE) place timing-place grade-classes-place

# Clock tree, with skew, insertion delay and hold buffers
grade-cts:
	$(GRADE_MAKE) cts clock-report grade-classes-cts

# Global route only, with its congestion
grade-global-route:
	$(GRADE_MAKE) global-route grade-classes-global-route

# Detailed routing and the final layout, with setup by class at SS and hold by class at FF
grade-route:
	$(GRADE_MAKE) final grade-classes-final

# Timing ECO stage on the routed database, which sign-off reads
grade-eco:
	$(GRADE_MAKE) eco timing-eco

# Slack by path class at each stage
CLASSES = KIT_PLATFORM=$(KIT_PLATFORM) VOQM_SDC=$(SDC) $(LAYOUT_RUN) grade/path_classes.tcl
grade-classes-place:
	CLASS_DB=$(ORFS_RESULTS)/3_place.odb $(CLASSES) > $(BUILD)/classes_place.rpt 2>&1 \
	  || { tail -20 $(BUILD)/classes_place.rpt; exit 1; }
	@grep '^class:' $(BUILD)/classes_place.rpt

grade-classes-cts:
	CLASS_DB=$(ORFS_RESULTS)/4_cts.odb CLASS_TREE=1 $(CLASSES) > $(BUILD)/classes_cts.rpt 2>&1 \
	  || { tail -20 $(BUILD)/classes_cts.rpt; exit 1; }
	@grep '^class:' $(BUILD)/classes_cts.rpt

grade-classes-global-route:
	CLASS_DB=$(ORFS_RESULTS)/5_1_grt.odb CLASS_TREE=1 CLASS_GLOBAL_ROUTE=1 \
	  $(CLASSES) > $(BUILD)/classes_global_route.rpt 2>&1 || { tail -20 $(BUILD)/classes_global_route.rpt; exit 1; }
	@grep '^class:' $(BUILD)/classes_global_route.rpt

grade-classes-final:
	for corner in SS FF; do \
	  CLASS_DB=$(ORFS_RESULTS)/6_final.odb CLASS_TREE=1 CLASS_CORNER=$$corner CLASS_SPEF=$(abspath $(BUILD))/final_$$corner.spef \
	    $(CLASSES) > $(BUILD)/classes_final_$$corner.rpt 2>&1 || { tail -20 $(BUILD)/classes_final_$$corner.rpt; exit 1; }; \
	  grep '^class:' $(BUILD)/classes_final_$$corner.rpt; \
	done

# Picture of the grade's timing ECO layout
grade-picture: grade-eco
	QT_QPA_PLATFORM=offscreen KIT_PLATFORM=$(KIT_PLATFORM) PICTURE_DEF=$(GRADE)/eco.def PICTURE_PNG=$(GRADE)/eco.png \
	  openroad -exit flow/picture.tcl > $(GRADE)/picture_eco.log 2>&1 || { tail -20 $(GRADE)/picture_eco.log; exit 1; }
	@echo "picture: $(GRADE)/eco.png"

# The same picture for the README, scaled to 700 pixels wide
grade-layout-picture: grade-picture
	convert $(GRADE)/eco.png -resize 700x -colors 256 runs/layout-2.4.png
	@echo "picture: runs/layout-2.4.png"

# Listing of the spare cells, kind and place, from the grade's layout
grade-spares: grade-eco
	@mkdir -p $(GRADE_HANDOFF)
	$(PYTHON) scripts/spare_cells.py --def $(GRADE)/eco.def --out $(GRADE_HANDOFF)/spare_cells.csv

# Hand-off views of the grade, with its spare-cell listing
grade-handoff: grade-eco
	$(GRADE_MAKE) handoff
	$(MAKE) --no-print-directory grade-spares

# Load each view of the grade once in a fresh session of the tool that reads it
grade-handoff-load: grade-handoff
	KIT_PLATFORM=$(KIT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" bash scripts/load_views.sh $(GRADE_HANDOFF)

# Own checks on the grade's layout: routed result, floorplan and scan targets, scan shift,
# four-state power-up of the synthesized and laid-out netlists, equivalence, clocks, SLVT
grade-checks: grade-eco
	$(GRADE_MAKE) timing-stages
	$(PYTHON) scripts/check_flow.py --name voqm_1g25 $(GRADE)/timing_eco.rpt $(GRADE)/eco.log $(GRADE)/global_route.txt signoff/pending
	$(PYTHON) scripts/check_targets.py --floorplan $(GRADE)/floorplan.def --placed $(GRADE)/place.def \
	  --chains $(GRADE)/eco.def --config grade/config.mk --utilization $(GRADE_UTILIZATION) --lef $(GRADE_LEF)
	SCAN_OUT=$(GRADE)/scan $(CHECK_ENV) bash scripts/scan_shift.sh $(GRADE)/eco.v
	FOUR_STATE_OUT=$(GRADE)/four_state $(CHECK_ENV) bash scripts/four_state.sh --rtl rtl --netlist $(GRADE)/synth.v
	FOUR_STATE_OUT=$(GRADE)/four_state_layout $(CHECK_ENV) bash scripts/four_state.sh --rtl rtl --netlist $(GRADE)/eco.v
	$(EQUIV_ENV) $(EQUIV_RUN) --design design.json --sdc $(GRADE_SDC) --netlist $(GRADE)/eco.v \
	  --synth-netlist $(GRADE)/synth.v --work $(GRADE)/equiv --budget $(EQUIV_BUDGET)
	$(GRADE_MAKE) clock-report-final
	$(PYTHON) kit/check_withdrawn.py build/kit $(GRADE)/synth.v $(GRADE)/eco.v
	$(PYTHON) flow/vt_share.py $(GRADE)/eco.v

# Constraints and taps on the grade's placed layout
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE)/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/voqm_1g25-early

# Whole sign-off of the release from its layout
# The project's own checks run first and the sign-off command last, so that every failure
# is seen in one pass.
grade-signoff: grade-handoff
	$(MAKE) --no-print-directory grade-checks kit-check
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/voqm_1g25

# The whole sign-off under the release bars, with nothing open
grade-release:
	$(MAKE) --no-print-directory grade-signoff SIGNOFF_FLAGS=--release
