# Mullite-TSM build
#
#   make test       what CI runs: lock, design, bench and mutants; the flow
#                   through placement; the floorplan check; signoff --early
#   make model      protocol model checks (rumur, outside CI)
#   make signoff    everything from a clean checkout to GDS, then signoff

SHELL := /bin/bash
CONFIG := signoff/mullite_tsm.toml
JOBS ?= 8

.PHONY: test function bench model signoff clean

test: function flow-place check-floorplan check-floorplan-fault early

# Function checks on the sources
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

include flow/Makefile

clean:
	rm -rf build/*
