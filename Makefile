# Juazeiro-VOQM build

SHELL := /bin/bash
.DEFAULT_GOAL := grade-place

include tools/tools.mk
include kit/kit.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include scripts/checks.mk
include grade/grade.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: ci bench counter-bench early signoff release

# Testbench, design checks and mutants
bench:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The counter testbench alone, in both simulators
counter-bench:
	BENCH_ONLY=counter BENCH_OUT=build/bench-counter SIMULATE="$(SIMULATE)" bash tb/run.sh

# Constraints and taps on the placed layout
early: grade-early

# Every check that CI runs
ci:
	bash .ci/checks.sh

# Whole sign-off of the release, and the same under the release bars
signoff: grade-signoff

release: grade-release
