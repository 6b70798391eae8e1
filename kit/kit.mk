# Run-time ASAP7 kit

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(abspath build/kit)
KIT_PLATFORM := $(KIT_DIR)/asap7

# Rebuild when the set-up script or any file of the source kit changes
KIT_HASH = $(shell (cat kit/make_kit.py; cd $(KIT_SOURCE) && find . -type f | sort | xargs sha256sum) | sha256sum | cut -c1-16)

.PHONY: kit kit-check
kit:
	@mkdir -p $(KIT_DIR)
	@if [ -d $(KIT_PLATFORM) ] && [ "$$(cat $(KIT_DIR)/kit.hash 2>/dev/null)" = "$(KIT_HASH)" ]; then \
	  echo "kit: $(KIT_PLATFORM) is up to date"; \
	else \
	  $(PYTHON) kit/make_kit.py $(KIT_SOURCE) $(KIT_PLATFORM) && echo "$(KIT_HASH)" > $(KIT_DIR)/kit.hash; \
	fi

kit-check: kit
	$(PYTHON) kit/check_withdrawn.py $(KIT_DIR) $(wildcard build/voqm/*.v)
