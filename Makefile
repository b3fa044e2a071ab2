SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

TOP := htj2k_decoder
BUILD := build
CONFIG := signoff/$(TOP).toml
PYTHON := /usr/bin/python3
THREADS ?= 8

.PHONY: all test docs unit cases function early signoff pin-order pin-order-selftest checks latency gating \
  gating-selftest route-picture \
  extra-drc sizes clean

all: backend

include tools/flow.mk
include tools/backend.mk
include tools/sim.mk

# model and unit tests
unit:
	$(PYTHON) -m pytest tests/unit -q

cases:
	$(PYTHON) model/gen_cases.py

# every document parses without a warning
docs:
	for file in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	  (cd $$(dirname $$file) && $(PYTHON) -m docutils --halt=warning $$(basename $$file) /dev/null) || exit 1; \
	done

# sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints on the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/layout/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# the full sign-off run on the routed design, then the project's own checks
SIGNOFF_FLAGS ?=
signoff: backend pin-order
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?
	$(MAKE) checks
	exit $${status:-0}

# the kit's extra DRC rules, left out of the main configuration for their run time, on a copy of a layout
EXTRA_DRC_LAYOUT ?= $(BUILD)/layout
extra-drc:
	mkdir -p $(BUILD)/extra_drc
	cp $(EXTRA_DRC_LAYOUT)/final.def $(EXTRA_DRC_LAYOUT)/final.gds $(BUILD)/extra_drc/
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	  -e 's|^def = .*|def = "$(BUILD)/extra_drc/final.def"|' -e 's|^gds = .*|gds = "$(BUILD)/extra_drc/final.gds"|' \
	  $(CONFIG) > $(BUILD)/extra_drc/$(TOP)_extra.toml
	grep -q '^extra_rules = true' $(BUILD)/extra_drc/$(TOP)_extra.toml
	signoff run $(BUILD)/extra_drc/$(TOP)_extra.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/extra_drc

# the pin order for integration, a generated view that is committed, held to the abstract
pin-order: views
	cp $(VIEWS_DIR)/$(TOP)_pins.csv views/$(TOP)_pins.csv
	$(PYTHON) flow/check_pins.py --lef $(VIEWS_DIR)/$(TOP).lef views/$(TOP)_pins.csv

# the pin check must refuse a pin order with one pin moved, on another edge or layer, or renamed
pin-order-selftest: views
	mkdir -p $(BUILD)/pin_order
	for case in tests/cases/pin_order/*.sed; do
	  name=$$(basename $$case .sed)
	  sed -f $$case $(VIEWS_DIR)/$(TOP)_pins.csv > $(BUILD)/pin_order/$$name.csv
	  if cmp -s $(VIEWS_DIR)/$(TOP)_pins.csv $(BUILD)/pin_order/$$name.csv; then echo "$$case changed nothing"; exit 1; fi
	  status=0
	  $(PYTHON) flow/check_pins.py --lef $(VIEWS_DIR)/$(TOP).lef $(BUILD)/pin_order/$$name.csv || status=$$?
	  if [ $$status -ne 1 ]; then echo "check_pins did not refuse $$name.csv (exit $$status)"; exit 1; fi
	done
	echo "check_pins refused every pin order of tests/cases/pin_order"

# own checks of the routed design: approved cells, scan shift, reset run, latency
checks: backend-cells scan-shift xprop latency

# the testbench's runs with every RTL clock gate open, failing on a register behind a gate that moves while its
# enable is low
gating:
	tests/gating/run.sh

# the same run must refuse a cleanup decoder whose clock stops before its stream readers have settled
gating-selftest:
	mkdir -p $(BUILD)/gating_selftest
	rm -rf $(BUILD)/gating_selftest/rtl
	cp -r rtl $(BUILD)/gating_selftest/rtl
	sed -i -f tests/cases/gating/short_settle.sed $(BUILD)/gating_selftest/rtl/cleanup_decoder.sv
	cmp -s rtl/cleanup_decoder.sv $(BUILD)/gating_selftest/rtl/cleanup_decoder.sv \
	  && { echo "short_settle.sed changed nothing"; exit 1; }
	status=0
	GATING_RTL=$(BUILD)/gating_selftest/rtl GATING_OUT=$(BUILD)/gating_selftest/out GATING_TESTS=+test=errors \
	  tests/gating/run.sh > $(BUILD)/gating_selftest/run.log 2>&1 || status=$$?
	if [ $$status -eq 0 ] || ! grep -q 'GATING FAULT.*u_cleanup_decoder.u_clock_gate.enable was low' \
	  $(BUILD)/gating_selftest/out/test-errors.log; then
	  echo "gating-selftest: FAIL, the short settle of the cleanup decoder was not refused"; exit 1
	fi
	grep -m 1 'GATING FAULT' $(BUILD)/gating_selftest/out/test-errors.log
	echo "gating-selftest: PASS"

# read-to-output latency of every level-1 sample, 9/7, no stalls
latency:
	tests/latency/run.sh

# CI: unit tests, function checks, flow through placement, equivalence, early sign-off, floorplan targets
test: docs unit cells-selftest function xprop latency gating gating-selftest place equiv early floorplan-check \
  floorplan-selftest scan-shift

# picture of the routed block for the README and the run records
route-picture: $(BUILD)/layout/final.def
	mkdir -p $(BUILD)/pictures
	FLOW_RESULTS=$(BUILD)/layout FLOW_CELLS=$(BUILD)/cells FLOW_SDC=constraints/$(TOP).sdc FLOW_THREADS=4 \
	  FLOW_PICTURE_DEF=$(BUILD)/layout/final.def FLOW_PICTURE=$(BUILD)/pictures/$(TOP)_route QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/route.log 2>&1
	convert $(BUILD)/pictures/$(TOP)_route_place.png -resize 800x -colors 64 runs/$(TOP)_route.png

# cells, registers and area by unit from the synthesized and the routed netlist, for the plan
SIZES_RUN ?= F2
sizes: $(NETLIST) $(LAYOUT_DIR)/final.v $(CELL_DIR)/approved.txt
	$(PYTHON) flow/unit_sizes.py $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --synth $(NETLIST) \
	  --routed $(LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/final.def --run $(SIZES_RUN) --out doc/plan/sizes.rst

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/cells $(BUILD)/views \
	  $(BUILD)/views_compare $(BUILD)/pin_order
