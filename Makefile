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
include grade/grade.mk
include eco/eco2.mk

SIGNOFF_CONFIG := signoff/voqm.toml
SIGNOFF_ECO1_CONFIG := signoff/voqm_eco1.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: ci bench early signoff signoff-1.0 release

# Testbench, design checks and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# Every check that CI runs
ci:
	bash .ci/checks.sh

# Whole sign-off of release 1.1
# Release 1.0's layout is rebuilt through its timing ECO stage, and ECO 1 runs on it with its
# hand-off views. The project's own checks run first, and the sign-off command last, so that
# every failure is seen in one pass. Release 1.0's own sign-off is not repeated: its database
# is the ECO's start, which the frozen check compares, and its verdict is on record.
signoff: handoff-eco1
	$(MAKE) --no-print-directory checks-eco1 kit-check
	signoff run $(SIGNOFF_ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/voqm-eco1

# Whole sign-off of release 1.0 alone
signoff-1.0: handoff
	$(MAKE) --no-print-directory check-flow check-targets kit-check scan-shift four-state equiv clock-report-final
	python3 flow/vt_share.py $(BUILD)/eco.v
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/voqm

# Release: the whole sign-off under the release bars, with nothing open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
