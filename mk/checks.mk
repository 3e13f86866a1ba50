# Clock and area targets of the specification that the sign-off command does not measure

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_OPENROAD := openroad -no_init -no_splash -exit

export FLOW_BUILD
export CHECKS_BUILD

.PHONY: checks check-clocks check-area check-clock-wires check-clocks-fault check-area-fault check-clock-wires-fault shift-hold-agreement

# Every target runs even when an earlier one misses
checks:
	@status=0; \
	for target in check-clocks check-area check-clock-wires check-clocks-fault check-area-fault check-clock-wires-fault; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# The scripts measure the database that CHECK_DB names, else final.odb,
# else the newest of route.odb, route_global.odb, cts.odb and place.odb.
# The clock figures read CHECK_SPEF, or final.spef beside final.odb, and
# run both modes at both corners, each in a session of its own, all at once.
CLOCK_RUNS := func:slow func:fast shift:slow shift:fast

check-clocks:
	@mkdir -p $(CHECKS_BUILD)/logs
	@pids=; \
	for run in $(CLOCK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_THREADS=1 $(CHECKS_OPENROAD) -threads 1 scripts/clock_figures.tcl \
	    > $(CHECKS_BUILD)/logs/clock_figures_$${mode}_$${corner}.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for run in $(CLOCK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  grep -h -e '^NOTE database' -e '^FIGURE' -e '^FAIL' -e '^Error' $(CHECKS_BUILD)/logs/clock_figures_$${mode}_$${corner}.log; \
	done; \
	exit $$status

check-area:
	@mkdir -p $(CHECKS_BUILD)/logs
	@$(CHECKS_OPENROAD) -threads 1 scripts/area_figures.tcl > $(CHECKS_BUILD)/logs/area_figures.log 2>&1; \
	status=$$?; \
	grep -h -e '^NOTE' -e '^FIGURE' -e '^FAIL' -e '^Error' $(CHECKS_BUILD)/logs/area_figures.log; \
	exit $$status

# Routed clock wire by layer for each class of clock net; the distribution
# above the leaf drivers must lie on M5 to M7 apart from pin access
check-clock-wires:
	@mkdir -p $(CHECKS_BUILD)/logs
	@$(CHECKS_OPENROAD) -threads 1 scripts/clock_wires.tcl > $(CHECKS_BUILD)/logs/clock_wires.log 2>&1; \
	status=$$?; \
	grep -h -e '^NOTE' -e '^TABLE' -e '^FIGURE' -e '^FAIL' -e '^Error' $(CHECKS_BUILD)/logs/clock_wires.log; \
	exit $$status

# The clock figures must fail on a copy of the tree whose most loaded
# core_clk leaf buffer is made very weak, on the skew of core_clk over every sink,
# and that skew must exceed the one measured on the tree as it is. Where
# the tree as it is already misses that skew, the copy must also fail a
# figure that the tree as it is passes.
CLOCK_FAULT_RUN = CHECK_MODE=func CHECK_CORNER=slow CHECK_THREADS=2 $(CHECKS_OPENROAD) -threads 2 scripts/clock_figures.tcl
# The faulty copy is timed on the parasitics that the tree as it is reads:
# the final SPEF when the final database is measured
CLOCK_FAULT_SPEF = $(if $(and $(wildcard $(FLOW_BUILD)/final.odb),$(wildcard $(FLOW_BUILD)/final.spef),$(if $(CHECK_DB),,yes)),CHECK_SPEF=$(FLOW_BUILD)/final.spef,)

check-clocks-fault:
	@mkdir -p $(CHECKS_BUILD)/logs
	@log=$(CHECKS_BUILD)/logs/clock_figures_fault.log; \
	if ! CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/clock_figures_fault.tcl > $$log 2>&1; then \
	  tail -n 5 $$log; echo "check-clocks-fault: no faulty copy could be made"; exit 1; \
	fi; \
	grep '^FAULT' $$log; \
	CHECK_REPORT=clock_figures_fault_base $(CLOCK_FAULT_RUN) > $$log.base 2>&1 & \
	base=$$!; \
	CHECK_DB=$(CHECKS_BUILD)/fault/clock_weak_buffer.odb $(CLOCK_FAULT_SPEF) CHECK_REPORT=clock_figures_fault $(CLOCK_FAULT_RUN) >> $$log 2>&1; \
	caught=$$?; \
	wait $$base; \
	as_built=$(CHECKS_BUILD)/clock_figures_fault_base.txt; \
	faulty=$(CHECKS_BUILD)/clock_figures_fault.txt; \
	before=$$(awk '$$2 == "core_clk_skew_slow_ps" {print $$3}' $$as_built); \
	after=$$(awk '$$2 == "core_clk_skew_slow_ps" {print $$3}' $$faulty); \
	echo "core_clk skew over every sink at the slow corner: $${before:-none} ps as built, $${after:-none} ps with the weak buffer"; \
	if [ $$caught -eq 0 ]; then \
	  echo "check-clocks-fault: the weak clock buffer was not caught"; exit 1; \
	fi; \
	if ! grep -q '^FIGURE core_clk_skew_slow_ps .* FAIL$$' $$faulty || \
	    [ -z "$$before" ] || ! awk -v before=$$before -v after=$$after 'BEGIN {exit !(after > before)}'; then \
	  grep -h -e '^FAIL' -e '^Error' $$log; echo "check-clocks-fault: the check failed, but not on a wider core_clk skew"; exit 1; \
	fi; \
	if grep -q '^FIGURE core_clk_skew_slow_ps .* FAIL$$' $$as_built; then \
	  newly=$$(awk '$$1 == "FIGURE" && FNR == NR {verdict[$$2] = $$NF; next} \
	    $$1 == "FIGURE" && $$NF == "FAIL" && verdict[$$2] == "PASS" {printf "%s ", $$2}' $$as_built $$faulty); \
	  if [ -z "$$newly" ]; then \
	    echo "check-clocks-fault: the tree as built misses the core_clk skew, and the weak buffer failed no figure that it passes"; exit 1; \
	  fi; \
	  echo "failed with the weak buffer alone: $$newly"; \
	fi; \
	echo "check-clocks-fault: the check failed on the weak clock buffer, as it must"

# The area figures must fail on a copy with every third cell swapped to SLVT
check-area-fault:
	@mkdir -p $(CHECKS_BUILD)/logs
	@log=$(CHECKS_BUILD)/logs/area_figures_fault.log; \
	if ! $(CHECKS_OPENROAD) -threads 1 scripts/area_figures_fault.tcl > $$log 2>&1; then \
	  tail -n 5 $$log; echo "check-area-fault: no faulty copy could be made"; exit 1; \
	fi; \
	grep '^FAULT' $$log; \
	if CHECK_DB=$(CHECKS_BUILD)/fault/area_slvt.odb CHECK_REPORT=area_figures_fault \
	    $(CHECKS_OPENROAD) -threads 1 scripts/area_figures.tcl >> $$log 2>&1; then \
	  echo "check-area-fault: the SLVT cells were not caught"; exit 1; \
	fi; \
	if ! grep '^FIGURE slvt_instance_pct .* FAIL$$' $(CHECKS_BUILD)/area_figures_fault.txt; then \
	  grep -e '^FAIL' -e '^Error' $$log; echo "check-area-fault: the check failed, but not on the SLVT share"; exit 1; \
	fi; \
	echo "check-area-fault: the check failed on the SLVT cells, as it must"

# The clock wire check must fail on a copy with 80 um of M3 added to the
# longest branch net, on the distribution's wire below M5
check-clock-wires-fault:
	@mkdir -p $(CHECKS_BUILD)/logs
	@log=$(CHECKS_BUILD)/logs/clock_wires_fault.log; \
	if ! $(CHECKS_OPENROAD) -threads 1 scripts/clock_wires_fault.tcl > $$log 2>&1; then \
	  tail -n 5 $$log; echo "check-clock-wires-fault: no faulty copy could be made"; exit 1; \
	fi; \
	grep '^FAULT' $$log; \
	if CHECK_DB=$(CHECKS_BUILD)/fault/clock_wires_m3.odb CHECK_REPORT=clock_wires_fault \
	    $(CHECKS_OPENROAD) -threads 1 scripts/clock_wires.tcl >> $$log 2>&1; then \
	  echo "check-clock-wires-fault: the M3 run was not caught"; exit 1; \
	fi; \
	if ! grep '^FIGURE clock_distribution_below_m5_um_per_pin .* FAIL$$' $(CHECKS_BUILD)/clock_wires_fault.txt; then \
	  grep -e '^FAIL' -e '^Error' $$log; echo "check-clock-wires-fault: the check failed, but not on the wire below M5"; exit 1; \
	fi; \
	echo "check-clock-wires-fault: the check failed on the M3 run, as it must"

# Hold skew of each scan chain step in shift and its move from the clock
# stage to the final database, by kind of step, against the shift hold
# repair's margins. A measurement for setting those margins, not a pass
# or fail of the specification, so it stays out of make checks.
shift-hold-agreement:
	@mkdir -p $(CHECKS_BUILD)/logs
	@for corner in slow fast; do \
	  CHECK_DB=$(FLOW_BUILD)/cts.odb CHECK_CORNER=$$corner $(CHECKS_OPENROAD) -threads 1 scripts/shift_hold_agreement.tcl \
	    > $(CHECKS_BUILD)/logs/shift_hold_agreement_cts_$$corner.log 2>&1 || \
	    { grep -h '^FAIL' $(CHECKS_BUILD)/logs/shift_hold_agreement_cts_$$corner.log; echo "shift-hold-agreement: cts.odb at $$corner not measured"; exit 1; }; \
	  CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef CHECK_CORNER=$$corner \
	    CHECK_REFERENCE=$(CHECKS_BUILD)/shift_hold_agreement_cts_$$corner.steps $(CHECKS_OPENROAD) -threads 1 scripts/shift_hold_agreement.tcl \
	    > $(CHECKS_BUILD)/logs/shift_hold_agreement_final_$$corner.log 2>&1 || \
	    { grep -h '^FAIL' $(CHECKS_BUILD)/logs/shift_hold_agreement_final_$$corner.log; echo "shift-hold-agreement: final.odb at $$corner not measured"; exit 1; }; \
	  grep -h -e '^NOTE' -e '^TABLE' $(CHECKS_BUILD)/logs/shift_hold_agreement_final_$$corner.log; \
	done
