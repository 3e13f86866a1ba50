# Mullite-TSM build
#
#   make test       what CI runs: lock, design, bench and mutants; the flow
#                   through placement; the floorplan check; signoff --early;
#                   the patched bench of release 1.3
#   make model      protocol model checks (rumur, outside CI)
#   make signoff    everything from a clean checkout to GDS, then signoff

SHELL := /bin/bash
CONFIG := signoff/mullite_tsm.toml
JOBS ?= 8

.PHONY: test function bench eco-bench eco-function eco-checks eco-sims model signoff signoff-run project-checks clean

test: function flow-place check-floorplan check-floorplan-fault early eco-bench

# Function checks on the sources
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# Release 1.3: the patched bench on the patched RTL, and its mutants and coverage
ECO_CONFIG := signoff/mullite_tsm_eco.toml

eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench

eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

# The project's checks and simulations on the ECO's database. The reset
# simulation takes the patched synthesis; the scan simulation and the flow
# targets that it names stay on build/flow, whose placement it needs.
eco-checks:
	$(MAKE) checks FLOW_BUILD=build/eco/flow CHECKS_BUILD=build/eco/checks CHECK_PLACE_DB=build/flow/place.odb

eco-sims:
	@status=0; \
	$(MAKE) -k reset-sim reset-sim-fault FLOW_BUILD=build/eco/flow FLOW_RTL="$(ECO_RTL)" SIMS_BUILD=build/eco/sims || status=1; \
	$(MAKE) -k scan-sim scan-sim-fault SCAN_SIM_DB=build/eco/flow/final.odb SIMS_BUILD=build/eco/sims || status=1; \
	exit $$status

model:
	$(MAKE) -C model

include flow/Makefile
include mk/sims.mk
include mk/checks.mk
include mk/handoff.mk
include mk/pictures.mk
include mk/eco.mk
include mk/probes.mk

# Everything from the checkout to GDS, then the sign-off command and the
# project's own checks. Each part runs even when an earlier one fails, and
# the target fails if any of them did.
signoff:
	@status=0; \
	$(MAKE) flow-gds || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS passes options to the sign-off command: '--record' writes
# runs/signoff.csv, and '--release' applies the release bars, which compare
# the figures with that record, so the two go in runs of their own
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

project-checks: check-floorplan check-floorplan-fault checks sims

clean:
	rm -rf build/*
