# Reset and scan simulations of the netlists, with Icarus Verilog

SIMS_BUILD ?= build/sims
SCAN_SIM_DB ?= $(if $(wildcard $(FLOW_BUILD)/final.odb),$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/place.odb)

.PHONY: sims reset-sim reset-sim-fault scan-sim scan-sim-fault

sims: reset-sim reset-sim-fault scan-sim scan-sim-fault

# Power-up with every flop unknown, all three resets held for their minimum
# length, then no control output may be unknown. The link epoch flops have no
# reset by design, so the bench gives exactly them a random start value and
# prints it (set RESET_SIM_EPOCH to repeat a run).
reset-sim: flow-synth
	@mkdir -p $(SIMS_BUILD)
	RESET_SIM_NETLIST=$(FLOW_BUILD)/synth.v RESET_SIM_OUT=$(SIMS_BUILD)/reset scripts/reset_sim/run.sh

# The check must fail when the flop behind rel_valid loses its reset
reset-sim-fault: flow-synth
	@mkdir -p $(SIMS_BUILD)
	@RESET_SIM_NETLIST=$(FLOW_BUILD)/synth.v RESET_SIM_OUT=$(SIMS_BUILD)/reset_fault \
	  RESET_SIM_FAULT=u_release.rel_valid_reg scripts/reset_sim/run.sh > $(SIMS_BUILD)/reset_fault.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -n 25 $(SIMS_BUILD)/reset_fault.log; \
	  echo "reset-sim-fault: expected the check to fail on the flop without reset, status $$status"; exit 1; \
	fi
	@grep -E '^RESET_SIM (unknown rel_valid|FAIL)' $(SIMS_BUILD)/reset_fault.log
	@grep -q '^RESET_SIM unknown rel_valid ' $(SIMS_BUILD)/reset_fault.log || \
	  { echo "reset-sim-fault: the failure does not name rel_valid"; exit 1; }
	@echo "reset-sim-fault: the check failed on the flop without reset, as it must"

# Shift through the eight chains of the placed or routed database
scan-sim: flow-place
	@mkdir -p $(SIMS_BUILD)
	SCAN_SIM_DB=$(SCAN_SIM_DB) SCAN_SIM_OUT=$(SIMS_BUILD)/scan scripts/scan_sim/run.sh

# The check must fail on a netlist in which chain 3 skips one flop
scan-sim-fault: flow-place
	@mkdir -p $(SIMS_BUILD)
	@SCAN_SIM_DB=$(SCAN_SIM_DB) SCAN_SIM_OUT=$(SIMS_BUILD)/scan_fault SCAN_SIM_FAULT=1 \
	  scripts/scan_sim/run.sh > $(SIMS_BUILD)/scan_fault.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -n 25 $(SIMS_BUILD)/scan_fault.log; \
	  echo "scan-sim-fault: expected the check to fail on the broken chain, status $$status"; exit 1; \
	fi
	@grep -E '^SCAN_SIM (bad input|3 |FAIL)' $(SIMS_BUILD)/scan_fault.log
	@grep -qE '^SCAN_SIM 3 .* fail' $(SIMS_BUILD)/scan_fault.log || \
	  { echo "scan-sim-fault: chain 3 did not fail"; exit 1; }
	@echo "scan-sim-fault: the check failed on the broken chain, as it must"
