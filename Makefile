# Mullite-TSM build
#
#   make test       what CI runs: lock, design, bench and mutants; the flow
#                   through placement; the floorplan check; signoff --early
#   make model      protocol model checks (rumur, outside CI)
#   make signoff    everything from a clean checkout to GDS, then signoff

SHELL := /bin/bash
CONFIG := signoff/mullite_tsm.toml
JOBS ?= 8

.PHONY: test function bench model signoff signoff-run project-checks clean

test: function flow-place check-floorplan check-floorplan-fault early

# Function checks on the sources
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

include flow/Makefile
include mk/sims.mk
include mk/checks.mk
include mk/handoff.mk
include mk/pictures.mk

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
