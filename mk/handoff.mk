# Hand-off views of the final routed database

HANDOFF_DB ?= build/flow/final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_PLACE_DB ?= $(dir $(HANDOFF_DB))place.odb
HANDOFF_BUILD ?= build/handoff
HANDOFF_JOBS ?= 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# HANDOFF_PARASITICS=estimate lets a database without detailed routes stand
# in for a trial of the views, on estimated parasitics; handoff-commit
# refuses views made that way

export HANDOFF_DB HANDOFF_GDS HANDOFF_BUILD

HANDOFF_DESIGN := mullite_tsm
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_COMMON := flow/config.tcl scripts/handoff/common.tcl $(HANDOFF_DB)
H := $(HANDOFF_BUILD)

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(H)/spef/$(HANDOFF_DESIGN)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(H)/liberty/$(HANDOFF_DESIGN)_$(corner).lib)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/work/hold_$(mode)_$(corner).txt))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(H)/constraints/$(mode).sdc)

.PHONY: handoff handoff-views handoff-check-fault handoff-commit

# The views build side by side, each session on one thread, and every view
# that can be made is made before the check names the ones that are not
handoff:
	@if [ ! -s "$(HANDOFF_DB)" ]; then echo "handoff: no database $(HANDOFF_DB) (make flow-final writes it)"; exit 1; fi
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_JOBS) handoff-views || status=1; \
	tclsh scripts/handoff/check.tcl $(H) || exit 1; \
	tclsh scripts/handoff/manifest.tcl || exit 1; \
	exit $$status

handoff-views: $(H)/gds/$(HANDOFF_DESIGN).gds $(H)/netlist/$(HANDOFF_DESIGN).v $(H)/abstract/$(HANDOFF_DESIGN).lef \
  $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(H)/hold/hold_report.txt

# One OpenROAD session: log name, settings, script, outputs
define handoff_session
	@mkdir -p $(H)/logs
	@rm -f $(4)
	@echo "handoff: $(1), log in $(H)/logs/$(1).log"
	@if ! $(2) /usr/bin/time -f '%e s, peak %M kB' $(HANDOFF_OPENROAD) $(3) > $(H)/logs/$(1).log 2>&1; then \
	  grep -v STA-1212 $(H)/logs/$(1).log | tail -n 5; rm -f $(4); echo "handoff: $(1) failed"; exit 1; \
	fi
	@grep -h '^HANDOFF ' $(H)/logs/$(1).log || true
endef

$(H)/gds/$(HANDOFF_DESIGN).gds: $(HANDOFF_DB) $(wildcard $(HANDOFF_GDS))
	@mkdir -p $(@D)
	@rm -f $@ $@.sha256
	@if [ ! -s "$(HANDOFF_GDS)" ]; then \
	  echo "handoff: no GDS at $(HANDOFF_GDS) (make flow-gds writes build/flow/final.gds beside final.odb)"; exit 1; \
	fi
	cp $(HANDOFF_GDS) $@
	cd $(@D) && sha256sum $(@F) > $(@F).sha256

$(H)/netlist/$(HANDOFF_DESIGN).v: $(HANDOFF_COMMON) scripts/handoff/netlist.tcl
	$(call handoff_session,netlist,,scripts/handoff/netlist.tcl,$@ $(H)/netlist/$(HANDOFF_DESIGN)_logic.v)

$(H)/abstract/$(HANDOFF_DESIGN).lef: $(HANDOFF_COMMON) scripts/handoff/abstract.tcl
	$(call handoff_session,abstract,,scripts/handoff/abstract.tcl,$@ $(H)/abstract/pins.txt)

$(HANDOFF_SDC) $(H)/work/model_func.sdc &: scripts/handoff/constraints.tcl $(wildcard constraints/*.sdc)
	@rm -f $(HANDOFF_SDC) $(H)/work/model_*.sdc
	tclsh scripts/handoff/constraints.tcl

$(H)/spef/$(HANDOFF_DESIGN)_%.spef: $(HANDOFF_COMMON) scripts/handoff/parasitics.tcl
	$(call handoff_session,parasitics_$*,HANDOFF_CORNER=$*,scripts/handoff/parasitics.tcl,$@ $@.source)

$(H)/liberty/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_COMMON) scripts/handoff/model.tcl $(H)/spef/$(HANDOFF_DESIGN)_%.spef $(H)/work/model_func.sdc
	$(call handoff_session,model_$*,HANDOFF_CORNER=$*,scripts/handoff/model.tcl,$@)

# Hold and insertion, one session per mode and corner
$(H)/work/hold_func_%.txt: $(HANDOFF_COMMON) scripts/handoff/timing.tcl $(H)/spef/$(HANDOFF_DESIGN)_%.spef $(H)/constraints/func.sdc
	$(call handoff_session,timing_func_$*,HANDOFF_MODE=func HANDOFF_CORNER=$*,scripts/handoff/timing.tcl,$@ $(H)/work/insertion_func_$*.txt)

$(H)/work/hold_shift_%.txt: $(HANDOFF_COMMON) scripts/handoff/timing.tcl $(H)/spef/$(HANDOFF_DESIGN)_%.spef $(H)/constraints/shift.sdc
	$(call handoff_session,timing_shift_$*,HANDOFF_MODE=shift HANDOFF_CORNER=$*,scripts/handoff/timing.tcl,$@ $(H)/work/insertion_shift_$*.txt)

# Hold-buffer share as the area check counts it. Its limits are judged by
# make checks, so only a missing figure stops the hand-off here.
$(H)/work/area_figures.txt: $(HANDOFF_DB) scripts/area_figures.tcl
	@mkdir -p $(H)/logs $(@D)
	@rm -f $@
	@echo "handoff: area figures, log in $(H)/logs/area_figures.log"
	@CHECK_DB=$(HANDOFF_DB) CHECK_PLACE_DB=$(HANDOFF_PLACE_DB) CHECKS_BUILD=$(@D) CHECK_REPORT=area_figures \
	  $(HANDOFF_OPENROAD) scripts/area_figures.tcl > $(H)/logs/area_figures.log 2>&1 || true
	@if ! grep -q '^FIGURE hold_buffer_area_pct ' $@ 2>/dev/null; then \
	  tail -n 5 $(H)/logs/area_figures.log; rm -f $@; echo "handoff: no hold-buffer share measured"; exit 1; \
	fi

$(H)/hold/hold_report.txt $(H)/constraints/clock_insertion.txt &: scripts/handoff/report.tcl $(HANDOFF_TIMING) $(H)/work/area_figures.txt
	@rm -f $(H)/hold/hold_report.txt $(H)/constraints/clock_insertion.txt
	tclsh scripts/handoff/report.tcl

# The check must fail on a copy of the views with one of them emptied
HANDOFF_FAULT_VIEW := liberty/$(HANDOFF_DESIGN)_tt.lib

handoff-check-fault:
	@tclsh scripts/handoff/check.tcl $(H) > /dev/null || { echo "handoff-check-fault: $(H) does not pass the check as built"; exit 1; }
	@rm -rf $(H)-fault
	@cd $(H) && find . -type f -not -path './logs/*' | while read -r path; do \
	  mkdir -p ../$(notdir $(H))-fault/$$(dirname $$path); ln -s $$(pwd)/$$path ../$(notdir $(H))-fault/$$path; \
	done
	@rm $(H)-fault/$(HANDOFF_FAULT_VIEW) && : > $(H)-fault/$(HANDOFF_FAULT_VIEW)
	@if tclsh scripts/handoff/check.tcl $(H)-fault > $(H)-fault.log 2>&1; then \
	  echo "handoff-check-fault: the empty $(HANDOFF_FAULT_VIEW) was not caught"; exit 1; \
	fi
	@cat $(H)-fault.log
	@grep -q '^HANDOFF FAIL $(HANDOFF_FAULT_VIEW): empty$$' $(H)-fault.log || \
	  { echo "handoff-check-fault: the check failed, but not on $(HANDOFF_FAULT_VIEW)"; exit 1; }
	@echo "handoff-check-fault: the check failed on the empty view, as it must"

# The views kept in the repository, from a complete hand-off on extracted parasitics
HANDOFF_KEPT := manifest.txt hold/hold_report.txt constraints/func.sdc constraints/shift.sdc \
  constraints/clock_insertion.txt abstract/$(HANDOFF_DESIGN).lef abstract/pins.txt

handoff-commit:
	@tclsh scripts/handoff/check.tcl $(H) || exit 1
	@if [ ! -s $(H)/manifest.txt ]; then echo "handoff-commit: no manifest, run make handoff"; exit 1; fi
	@if grep -q '^parasitics .* not extracted' $(H)/manifest.txt; then \
	  grep '^parasitics ' $(H)/manifest.txt; echo "handoff-commit: the views rest on estimated parasitics"; exit 1; \
	fi
	@for view in $(HANDOFF_KEPT); do \
	  mkdir -p handoff/$$(dirname $$view); cp $(H)/$$view handoff/$$view; echo "handoff/$$view"; \
	done
	@grep -e '^commit ' -e '^tree ' -e '^database ' $(H)/manifest.txt
