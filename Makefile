# Juazeiro-VOQM build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include kit/kit.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/voqm.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: ci bench early signoff release

# Testbench, design checks and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# Every check that CI runs
ci:
	bash .ci/checks.sh

# Whole sign-off
# The layout is built through the ECO stage and the hand-off views, the project's own checks
# run first, and the sign-off command last, so that every failure is seen in one pass.
signoff: handoff
	$(MAKE) --no-print-directory check-flow check-targets kit-check scan-shift four-state equiv clock-report-final
	python3 flow/vt_share.py $(BUILD)/eco.v
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/voqm

# Release: the whole sign-off under the release bars, with nothing open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
