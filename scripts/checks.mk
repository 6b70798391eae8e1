# Own checks: scan shift, four-state power-up, equivalence

.PHONY: scan-shift four-state equiv formal test-checks

CHECK_ENV = SIMULATE="$(SIMULATE)" SYNTHESIZE="$(SYNTHESIZE)" KIT_PLATFORM=$(KIT_PLATFORM) PYTHON=$(PYTHON) \
            THREADS=$(THREADS) $(SYNTH_SETTINGS)
EQUIV_ENV = SYNTH_EXE="$(SYNTH_EXE)" EQUIVALENCE="$(EQUIVALENCE)" $(SYNTH_SETTINGS)
EQUIV_RUN = $(PYTHON) tools/equiv.py --kit $(KIT_PLATFORM) --threads $(THREADS)

# Scan shift through every chain of the routed netlist
SCAN_NETLIST ?= $(BUILD)/eco.v
scan-shift: $(if $(filter $(BUILD)/eco.v,$(SCAN_NETLIST)),eco)
	$(CHECK_ENV) bash scripts/scan_shift.sh $(SCAN_NETLIST)

# Four-state power-up run of the RTL and the synthesized netlist
FOUR_STATE_NETLIST ?= $(BUILD)/synth.v
four-state: $(if $(filter $(BUILD)/synth.v,$(FOUR_STATE_NETLIST)),synth)
	$(CHECK_ENV) bash scripts/four_state.sh --netlist $(FOUR_STATE_NETLIST)

# Equivalence of the routed netlist with the RTL
# EQUIV_NETLIST=$(BUILD)/place.v proves the placed netlist, written from the placed database.
EQUIV_NETLIST ?= $(BUILD)/eco.v
EQUIV_BUDGET ?= 3600
equiv: $(if $(filter $(BUILD)/place.v,$(EQUIV_NETLIST)),place,eco)
	@if [ "$(EQUIV_NETLIST)" = "$(BUILD)/place.v" ]; then \
	  NETLIST_FROM=$(ORFS_RESULTS)/3_place.odb NETLIST_TO=$(BUILD)/place.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(BUILD)/place_netlist.log 2>&1 || { tail -20 $(BUILD)/place_netlist.log; exit 1; }; \
	fi
	$(EQUIV_ENV) $(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --budget $(EQUIV_BUDGET)

# Bounded formal check of the crossing FIFO reset handshake, then its reach witness
formal:
	bash tests/unit/formal/run.sh --task bmc --out $(BUILD)/formal
	bash tests/unit/formal/run.sh --task reach --out $(BUILD)/formal

# The three checks on planted faults
test-checks: final
	$(CHECK_ENV) bash tests/test_scan_shift.sh
	$(CHECK_ENV) bash tests/test_four_state.sh
	$(EQUIV_ENV) EQUIV="$(EQUIV_RUN)" bash tests/test_equiv.sh
