# Protocol models

MODEL_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_CPUS  ?= 0,1
MODEL_LIMIT ?= 300
MODELS      := protocol pipeline scanner bank

RUMUR       ?= rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CC    ?= cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-variant
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

# Generate, compile and run one model. A time-out, a crash or any error
# fails the target, and so does a log without the "No error found" line.
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@echo "model: generating $*"
	$(RUMUR) $(RUMUR_FLAGS) $(if $(filter protocol,$*),--deadlock-detection stuck) \
	  --output $(MODEL_BUILD)/$*.c $<
	@echo "model: compiling $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: running $* (limit $(MODEL_LIMIT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "model: $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $* did not finish"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; \
	  grep "property .* violated" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@touch $@

# Run one model with rule constants changed, for example
#   make model-variant MODEL=pipeline SET="RETENTION=1"
# The run is expected to fail and prints the error and the log name.
# MODEL_ERRORS above 1 lets the run go on past the first error.
MODEL_ERRORS ?= 1
MODEL_VARIANT_NAME = $(MODEL)-$(subst =,-,$(subst $(eval) ,_,$(strip $(SET))))
model-variant:
	@test -n "$(MODEL)" -a -n "$(SET)" || { echo "set MODEL and SET"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/variant
	cp $(MODEL_DIR)$(MODEL).m $(MODEL_BUILD)/variant/$(MODEL).m
	@for pair in $(SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/variant/$(MODEL).m || { echo "model-variant: no constant $$name in $(MODEL)"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_BUILD)/variant/$(MODEL).m; \
	  echo "model-variant: $$name = $$value"; \
	done
	$(RUMUR) $(RUMUR_FLAGS) $(if $(filter protocol,$(MODEL)),--deadlock-detection stuck) \
	  --max-errors $(MODEL_ERRORS) \
	  --output $(MODEL_BUILD)/variant/$(MODEL).c $(MODEL_BUILD)/variant/$(MODEL).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/variant/$(MODEL) $(MODEL_BUILD)/variant/$(MODEL).c -lpthread
	-timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $(MODEL_BUILD)/variant/$(MODEL) \
	  > $(MODEL_BUILD)/variant/$(MODEL_VARIANT_NAME).log 2>&1; \
	  echo "model-variant: exit $$?"
	@{ grep -A2 "error trace for" $(MODEL_BUILD)/variant/$(MODEL_VARIANT_NAME).log; \
	   grep "property .* violated" $(MODEL_BUILD)/variant/$(MODEL_VARIANT_NAME).log; } \
	  | grep . || echo "model-variant: no error found"
	@echo "model-variant: trace in $(MODEL_BUILD)/variant/$(MODEL_VARIANT_NAME).log"
