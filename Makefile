SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

TOP := htj2k_decoder
BUILD := build
CONFIG := signoff/$(TOP).toml
PYTHON := /usr/bin/python3
THREADS ?= 8

.PHONY: all test unit cases function early signoff checks latency clean

all: backend

include tools/flow.mk
include tools/backend.mk
include tools/sim.mk

# model and unit tests
unit:
	$(PYTHON) -m pytest tests/unit -q

cases:
	$(PYTHON) model/gen_cases.py

# sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints on the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/layout/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# the full sign-off run on the routed design, then the project's own checks
signoff: backend
	signoff run $(CONFIG) -j $(THREADS) || status=$$?
	$(MAKE) checks
	exit $${status:-0}

# own checks of the routed design: approved cells, scan shift, reset run, latency
checks: backend-cells scan-shift xprop latency

# read-to-output latency of every level-1 sample, 9/7, no stalls
latency:
	tests/latency/run.sh

# CI: unit tests, function checks, flow through placement, equivalence, early sign-off, floorplan targets
test: unit cells-selftest function xprop latency place equiv early floorplan-check floorplan-selftest scan-shift

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/cells
