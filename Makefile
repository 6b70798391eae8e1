# Juazeiro-VOQM build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include kit/kit.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/voqm.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci bench early signoff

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
signoff:
	signoff run $(SIGNOFF_CONFIG)
