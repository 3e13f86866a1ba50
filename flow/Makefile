# Mullite-TSM physical flow, run from the project root
#
# Each stage runs again only when the hashes of its inputs (scripts,
# constraints, the previous stage's output), its command or the tool version
# differ from its stamp, so that a build folder restored from elsewhere is
# reused whatever its dates. A rerun names the inputs that changed.

FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_COMMON := flow/config.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/open.tcl

export FLOW_BUILD
export FLOW_RTL

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-placement flow-place flow-report flow-cts-func flow-cts flow-clock-route flow-route flow-detail-route flow-eco flow-eco-shift flow-eco-fix flow-eco-vt flow-final flow-gds layout-picture check-floorplan check-floorplan-fault early

# stage name, input files, output file, command, tool
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@exec 9> $(FLOW_BUILD)/.lock; flock 9; \
	{ echo 'command $(4)'; echo "tool $$($(5) 2>&1 | head -1)"; sha256sum $(2); } > $(FLOW_BUILD)/$(1).inputs; \
	if [ -f "$(3)" ] && cmp -s $(FLOW_BUILD)/$(1).inputs $(FLOW_BUILD)/$(1).stamp; then \
	  rm $(FLOW_BUILD)/$(1).inputs; \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  changed=$$(diff $(FLOW_BUILD)/$(1).stamp $(FLOW_BUILD)/$(1).inputs 2>/dev/null | \
	    sed -n -e 's/^> [0-9a-f]\{64\}  //p' -e 's/^> \(command\|tool\) .*/\1/p' | tr '\n' ' '); \
	  rm -f $(FLOW_BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log, changed: $${changed:-no stamp}"; \
	  if ! /usr/bin/time -f '%e %M' -o $(FLOW_BUILD)/logs/$(1).usage sh -c '$(4)' > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 25 $(FLOW_BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	  read seconds kilobytes < $(FLOW_BUILD)/logs/$(1).usage; \
	  grep -h '^[A-Z]* ' $(FLOW_BUILD)/logs/$(1).log | grep -E '^(SYNTH|FLOORPLAN|SCAN|REPORT|CTS|TIMING|ROUTE|ECO|FINAL) ' || true; \
	  echo "$(1): done in $$seconds s, peak memory $$(( kilobytes / 1024 )) MiB"; \
	  mv $(FLOW_BUILD)/$(1).inputs $(FLOW_BUILD)/$(1).stamp; \
	fi
endef

flow-synth:
	$(call stage,synth,$(FLOW_COMMON) flow/synth.tcl $(FLOW_RTL),$(FLOW_BUILD)/synth.v,yosys -c flow/synth.tcl,yosys -V)

flow-floorplan: flow-synth
	$(call stage,floorplan,$(OPENROAD_COMMON) flow/floorplan.tcl $(FLOW_BUILD)/synth.v,$(FLOW_BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl,openroad -version)

flow-pdn: flow-floorplan
	$(call stage,pdn,$(OPENROAD_COMMON) flow/pdn.tcl $(FLOW_BUILD)/floorplan.odb,$(FLOW_BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl,openroad -version)

flow-scan: flow-pdn
	$(call stage,scan,$(OPENROAD_COMMON) flow/scan.tcl $(FLOW_BUILD)/pdn.odb,$(FLOW_BUILD)/scan.odb,$(OPENROAD) flow/scan.tcl,openroad -version)

# Placement ends with the timing and legality report of both modes, which
# fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
flow-place: flow-report

flow-placement: flow-scan
	$(call stage,place,$(OPENROAD_COMMON) flow/place.tcl flow/stitch.tcl constraints/*.sdc $(FLOW_BUILD)/scan.odb,$(FLOW_BUILD)/place.odb,$(OPENROAD) flow/place.tcl,openroad -version)

REPORT_COMMAND = FLOW_MODE=func $(OPENROAD) flow/report.tcl; func=$$?; FLOW_MODE=shift $(OPENROAD) flow/report.tcl && [ $$func -eq 0 ]

flow-report: flow-placement
	$(call stage,report,$(OPENROAD_COMMON) flow/report.tcl constraints/*.sdc $(FLOW_BUILD)/place.odb,$(FLOW_BUILD)/reports/timing_shift.txt,$(REPORT_COMMAND),openroad -version)

# Clock distribution, trees and repair in the functional mode, then the scan
# clock balance and hold repair in shift, each a stage of its own
CTS_FUNC_INPUTS = $(OPENROAD_COMMON) flow/cts.tcl flow/clock_config.tcl flow/clock_trunks.tcl flow/clock_procs.tcl flow/clock_local.tcl flow/clock_cells.tcl flow/clock_balance.tcl constraints/*.sdc
CTS_SHIFT_INPUTS = $(OPENROAD_COMMON) flow/cts.tcl flow/clock_config.tcl flow/clock_procs.tcl flow/clock_cells.tcl flow/clock_shift.tcl flow/restitch.tcl constraints/*.sdc

flow-cts-func: flow-report
	$(call stage,cts_func,$(CTS_FUNC_INPUTS) $(FLOW_BUILD)/place.odb,$(FLOW_BUILD)/cts_func.odb,FLOW_MODE=func $(OPENROAD) flow/cts.tcl,openroad -version)

flow-cts: flow-cts-func
	$(call stage,cts,$(CTS_SHIFT_INPUTS) $(FLOW_BUILD)/cts_func.odb,$(FLOW_BUILD)/cts.odb,FLOW_MODE=shift $(OPENROAD) flow/cts.tcl,openroad -version)

# Clock distribution routed on its own layers ahead of the signal nets, and
# extracted for the stages up to the detailed route
flow-clock-route: flow-cts
	$(call stage,clock_route,$(OPENROAD_COMMON) flow/clock_route.tcl flow/clock_nets.tcl flow/extract.tcl $(FLOW_BUILD)/cts.odb,$(FLOW_BUILD)/clock_route.odb,$(ROUTER_MALLOC) $(OPENROAD) flow/clock_route.tcl && FLOW_EXTRACT=clock_route $(OPENROAD) flow/extract.tcl,openroad -version)

# Global route and repair in the functional mode, then hold in shift
ROUTE_COMMAND = $(OPENROAD) flow/route.tcl && $(OPENROAD) flow/route_shift.tcl

flow-route: flow-clock-route
	$(call stage,route,$(OPENROAD_COMMON) flow/route.tcl flow/route_shift.tcl flow/route_procs.tcl flow/clock_config.tcl flow/clock_procs.tcl constraints/*.sdc $(FLOW_BUILD)/clock_route.odb,$(FLOW_BUILD)/route_global.odb,$(ROUTE_COMMAND),openroad -version)

# The detailed router's resident memory rose from 4.3 to 41.6 GiB during
# its first pass and stayed there, far above what its routes hold (the
# routed database is 0.25 GB). Of 39 GB resident in that pass, 27.3 GB lay
# in 417 of glibc's 64-MB per-thread heaps and 7.6 GB in the main heap. A
# fixed mmap threshold (below) did not lower it: the run of f760f4a peaked
# at 44,592 MiB. With jemalloc preloaded, a test of the first pass on the
# earlier global route fell back to 5 to 9 GB between batches of workers and
# peaked at 32.3 GiB in 24 minutes, where glibc held 39 GB; the run record
# Clock net repair, spacing-only clock rule and the routed ECO has the
# figures. The router therefore runs with jemalloc (Debian package
# libjemalloc2), which returns freed memory between batches; the stage fails
# if the library is missing rather than fall back to glibc's heaps.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER_MALLOC := test -f $(JEMALLOC) && LD_PRELOAD=$(JEMALLOC)

flow-detail-route: flow-route
	$(call stage,detail_route,$(OPENROAD_COMMON) flow/detail_route.tcl $(FLOW_BUILD)/route_global.odb,$(FLOW_BUILD)/route.odb,$(ROUTER_MALLOC) $(OPENROAD) flow/detail_route.tcl,openroad -version)

# Hold repair by buffers on the routed database after the Vt swaps, with
# extracted parasitics, in a round for each mode; the functional round
# first splits the clock nets whose register clock pins exceed the slew
# target at TT (flow/eco_slew.tcl); a route session after the shift round
# routes the nets of both rounds' buffers, and the slew is measured again
# on the result
flow-eco: flow-eco-vt
	$(call stage,eco_func,$(OPENROAD_COMMON) flow/extract.tcl flow/eco_slew.tcl flow/eco.tcl constraints/*.sdc $(FLOW_BUILD)/route_vt.odb,$(FLOW_BUILD)/route_eco_func.odb,FLOW_EXTRACT=route_vt $(OPENROAD) flow/extract.tcl && FLOW_EXTRACT=route_vt $(OPENROAD) flow/eco_slew.tcl && FLOW_MODE=func $(OPENROAD) flow/eco.tcl,openroad -version)

flow-eco-shift: flow-eco
	$(call stage,eco_shift,$(OPENROAD_COMMON) flow/extract.tcl flow/eco_slew.tcl flow/eco.tcl flow/eco_access_pins.txt constraints/*.sdc $(FLOW_BUILD)/route_eco_func.odb,$(FLOW_BUILD)/route_eco.odb,FLOW_EXTRACT=route_eco_func $(OPENROAD) flow/extract.tcl && FLOW_MODE=shift $(OPENROAD) flow/eco.tcl && $(ROUTER_MALLOC) FLOW_MODE=route $(OPENROAD) flow/eco.tcl && FLOW_EXTRACT=route_eco $(OPENROAD) flow/extract.tcl && FLOW_EXTRACT=route_eco $(OPENROAD) flow/eco_slew.tcl,openroad -version)

# Repair rounds on the result of the route session: the nets that its
# violation report names are routed again afresh, in up to two sessions
# (flow/eco.tcl, FLOW_MODE=fix); a round with nothing to mend passes the
# database on
ECO_FIX_COMMAND = $(ROUTER_MALLOC) FLOW_MODE=fix FLOW_FIX_ROUND=1 $(OPENROAD) flow/eco.tcl && $(ROUTER_MALLOC) FLOW_MODE=fix FLOW_FIX_ROUND=2 $(OPENROAD) flow/eco.tcl

flow-eco-fix: flow-eco-shift
	$(call stage,eco_fix,$(OPENROAD_COMMON) flow/eco.tcl $(FLOW_BUILD)/route_eco.odb $(FLOW_BUILD)/reports/eco_drc.rpt,$(FLOW_BUILD)/route_fix.odb,$(ECO_FIX_COMMAND),openroad -version)

# Setup repair in the functional mode (flow/eco_vt.tcl) and shift hold on
# scan-only cells (flow/eco_vt_hold.tcl) on the routed database by Vt swaps
# alone, which change no wire; the swaps are applied in a session that does
# not extract (flow/eco_vt_apply.tcl)
ECO_VT_COMMAND = $(OPENROAD) flow/eco_vt.tcl && $(OPENROAD) flow/eco_vt_hold.tcl && $(OPENROAD) flow/eco_vt_apply.tcl

flow-eco-vt: flow-detail-route
	$(call stage,eco_vt,$(OPENROAD_COMMON) flow/eco_vt.tcl flow/eco_vt_hold.tcl flow/eco_vt_apply.tcl constraints/*.sdc $(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/route_vt.odb,$(ECO_VT_COMMAND),openroad -version)

# The final database comes from the repair rounds' route_fix.odb; with
# FLOW_FINAL_FROM=route_eco it is taken from the hold ECO's route session,
# with FLOW_FINAL_FROM=route_vt from the Vt-swap ECO, and with
# FLOW_FINAL_FROM=route straight from the detailed route
FLOW_FINAL_FROM ?= route_fix
FLOW_FINAL_AFTER := $(if $(filter route,$(FLOW_FINAL_FROM)),flow-detail-route,$(if $(filter route_vt,$(FLOW_FINAL_FROM)),flow-eco-vt,$(if $(filter route_eco,$(FLOW_FINAL_FROM)),flow-eco-shift,flow-eco-fix)))

flow-final: $(FLOW_FINAL_AFTER)
	$(call stage,final,$(OPENROAD_COMMON) flow/final.tcl constraints/*.sdc $(FLOW_BUILD)/$(FLOW_FINAL_FROM).odb,$(FLOW_BUILD)/final.odb,FLOW_FINAL_FROM=$(FLOW_FINAL_FROM) $(OPENROAD) flow/final.tcl,openroad -version)

flow-gds: flow-final
	$(call stage,gds,$(FLOW_COMMON) flow/gds.tcl $(FLOW_BUILD)/final.def,$(FLOW_BUILD)/final.gds,tclsh flow/gds.tcl,klayout -v)

# Picture of the placed design, drawn by the GUI on Qt's offscreen platform
layout-picture: flow-place
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads 1 scripts/layout_picture.tcl

# Floorplan and scan targets on the placed design
check-floorplan: flow-place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy of the placed design with one macro flipped
check-floorplan-fault: flow-place
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) scripts/check_floorplan_fault.tcl > $(FLOW_BUILD)/logs/check_floorplan_fault.log 2>&1
	@if FLOW_CHECK_DB=$(FLOW_BUILD)/fault/place_flipped.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    >> $(FLOW_BUILD)/logs/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the flipped macro was not caught"; exit 1; \
	fi
	@grep '^CHECK FAIL' $(FLOW_BUILD)/logs/check_floorplan_fault.log
	@echo "check-floorplan-fault: the check failed on the flipped macro, as it must"

early: flow-place
	signoff run signoff/mullite_tsm.toml --early $(FLOW_BUILD)/place.odb
