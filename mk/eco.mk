# Release 1.3: the list manager's functional change as an ECO on the routed
# release 1.2 database. Every step is a stage of flow/Makefile, with its
# stamp and log under build/eco/flow.

ECO_BUILD := build/eco/flow
ECO_SOURCES := build/eco/src
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_THREADS ?= 12
export ECO_THREADS
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# ECO_START names another start database (for example build/flow/place.odb,
# for an equivalence check), and then nothing of the flow is built for it.
# The logic stage's result goes to ECO_OUT, by default logic_place.odb for
# that example; the later stages read logic.odb, so a whole ECO on another
# database also needs ECO_OUT=build/eco/flow/logic.odb.
ifeq ($(origin ECO_START),undefined)
ECO_START := $(FLOW_BUILD)/final.odb
ECO_LOGIC_STAGE := logic
ECO_LOGIC_AFTER := flow-final eco-delta
else
ECO_LOGIC_STAGE := logic_$(basename $(notdir $(ECO_START)))
ECO_LOGIC_AFTER := eco-delta
endif
ECO_OUT ?= $(ECO_BUILD)/$(ECO_LOGIC_STAGE).odb
ECO_START_DEF ?= $(basename $(ECO_START)).def

# Each stage's own settings stay with it: the flow's targets that a stage
# depends on keep build/flow
ECO_STAGES := eco-src eco-delta eco-logic eco-place eco-route eco-repair eco-final eco-gds eco-records eco-picture
$(ECO_STAGES): private FLOW_BUILD = $(ECO_BUILD)

.PHONY: eco eco-synth $(ECO_STAGES)

eco: eco-records

# Patched copies of the RTL and the testbench
ECO_SRC_COMMAND = rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES) && \
  patch -d $(ECO_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch && \
  patch -d $(ECO_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < eco/tb.patch

eco-src:
	$(call stage,src,$(sort $(wildcard rtl/* tb/*)) eco/rtl.patch eco/tb.patch,$(ECO_SOURCES)/rtl/tsm_list_manager.sv,$(ECO_SRC_COMMAND),patch --version)

# The patched RTL through the flow's own synthesis stage
eco-synth: eco-src
	TMPDIR=/tmp $(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)"

# The gate-level delta, mapped as the release's synthesis maps
eco-delta:
	$(call stage,delta,$(FLOW_COMMON) eco/delta.tcl eco/delta_table.py eco/list_manager_delta.v,$(ECO_BUILD)/delta_cells.txt,TMPDIR=/tmp yosys -c eco/delta.tcl && python3 eco/delta_table.py $(ECO_BUILD)/delta.json > $(ECO_BUILD)/delta_cells.txt,yosys -V)

# The delta's cells and nets in the release database, unplaced
eco-logic: $(ECO_LOGIC_AFTER)
	$(call stage,$(ECO_LOGIC_STAGE),$(FLOW_COMMON) eco/logic.tcl eco/insert.tcl eco/list_manager_delta.tsv $(ECO_BUILD)/delta_cells.txt $(ECO_START),$(ECO_OUT),ECO_START=$(ECO_START) ECO_OUT=$(ECO_OUT) $(ECO_OPENROAD) eco/logic.tcl,openroad -version)

# New cells into free sites beside their loads, the release's cells locked
eco-place: eco-logic
	$(call stage,place,$(OPENROAD_COMMON) eco/place.tcl $(ECO_BUILD)/logic.odb,$(ECO_BUILD)/place.odb,$(ECO_OPENROAD) eco/place.tcl,openroad -version)

# Incremental global route of the touched nets on the release database,
# then their detailed route; the stage fails on any violation
eco-route: eco-place
	$(call stage,route,$(OPENROAD_COMMON) eco/route.tcl eco/insert.tcl eco/list_manager_delta.tsv $(ECO_BUILD)/delta_cells.txt $(ECO_BUILD)/logic_nets.txt $(ECO_BUILD)/place_cells.txt $(ECO_START),$(ECO_BUILD)/route.odb,$(ROUTER_MALLOC) ECO_START=$(ECO_START) $(ECO_OPENROAD) eco/route.tcl,openroad -version)

# Setup and hold of the changed logic in both modes at SS, TT and FF, by Vt
# swaps and sizing in place, then the same report on the repaired database
ECO_REPAIR_COMMAND = FLOW_EXTRACT=route $(ECO_OPENROAD) flow/extract.tcl && \
  ECO_MODE=func $(ECO_OPENROAD) eco/repair.tcl && ECO_MODE=shift $(ECO_OPENROAD) eco/repair.tcl && \
  $(ROUTER_MALLOC) $(ECO_OPENROAD) eco/apply.tcl && \
  FLOW_EXTRACT=repair $(ECO_OPENROAD) flow/extract.tcl && \
  ECO_MODE=func ECO_TIMING=repair $(ECO_OPENROAD) eco/repair.tcl && ECO_MODE=shift ECO_TIMING=repair $(ECO_OPENROAD) eco/repair.tcl

eco-repair: eco-route
	$(call stage,repair,$(OPENROAD_COMMON) flow/extract.tcl eco/repair.tcl eco/apply.tcl constraints/*.sdc $(ECO_BUILD)/route.odb,$(ECO_BUILD)/repair.odb,$(ECO_REPAIR_COMMAND),openroad -version)

# Filler cells, final database, DEF, netlist and parasitics, and the GDS, by
# the flow's own final and GDS scripts
eco-final: eco-repair
	$(call stage,final,$(OPENROAD_COMMON) flow/final.tcl constraints/*.sdc $(ECO_BUILD)/repair.odb,$(ECO_BUILD)/final.odb,FLOW_FINAL_FROM=repair $(ECO_OPENROAD) flow/final.tcl,openroad -version)

eco-gds: eco-final
	$(call stage,gds,$(FLOW_COMMON) flow/gds.tcl $(ECO_BUILD)/final.def,$(ECO_BUILD)/final.gds,tclsh flow/gds.tcl,klayout -v)

# Cells added, removed and resized against the release, nets routed again,
# and each stage's time and peak memory
eco-records: eco-synth eco-gds eco-picture
	$(call stage,records,eco/records.py $(ECO_START_DEF) $(ECO_BUILD)/final.def,$(ECO_BUILD)/records.txt,python3 eco/records.py $(ECO_START_DEF) $(ECO_BUILD)/final.def $(ECO_BUILD),python3 --version)

# Routed layout with the new and changed cells marked, beside the release's
# runs/layout_route_1.2_build.png
eco-picture: eco-final
	$(call stage,picture,$(FLOW_COMMON) eco/picture.tcl $(ECO_BUILD)/final.odb,$(ECO_BUILD)/layout_route_1.3_eco.png,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads 1 eco/picture.tcl,openroad -version)
