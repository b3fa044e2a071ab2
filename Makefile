SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

TOP := htj2k_decoder
BUILD := build
CONFIG := signoff/$(TOP).toml
PYTHON := /usr/bin/python3
THREADS ?= 8

.PHONY: all eco-function eco-picture eco-source eco-synth eco-spares-selftest eco-route-refusal eco-base eco-masks layers-selftest eco-checks eco-cells eco-scan eco-xprop eco-latency eco-spare-report eco-pin-order test docs unit cases function early signoff pin-order pin-order-selftest pins-selftest checks latency gating \
  gating-selftest route-picture extra-drc sizes buffer-report buffer-report-selftest clean power-idle power-workload \
  power-groups power-signoff power-selftest spare-report spare-report-selftest

# layout whose power is measured, and where the power runs write
POWER_LAYOUT ?= $(BUILD)/layout
POWER_DIR ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff/power

all: backend

# release 1.2.1: the patched copy and its ECO stage
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/$(TOP)-eco.toml

include tools/flow.mk
include tools/backend.mk
include tools/sim.mk
include tools/eco.mk
include tools/eco_sim.mk

# release 1.2.1: the patched copy of the sources, with its design file pointing into the copy
ECO_PATCH := eco/error_cause.patch
ECO_COPIED := rtl tb model design.json
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "eco-source: $(ECO_PATCH) does not apply"; rm -f $(ECO_SRC)/design.json; exit 1; }
	$(PYTHON) eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC)

# model and unit tests
unit:
	$(PYTHON) -m pytest tests/unit -q

cases:
	$(PYTHON) model/gen_cases.py

# every document parses without a warning
docs:
	for file in README.rst doc/*.rst runs/*.rst tools/README.rst eco/README.rst; do \
	  (cd $$(dirname $$file) && $(PYTHON) -m docutils --halt=warning $$(basename $$file) /dev/null) || exit 1; \
	done

# release 1.2.1: sign-off's function groups on the patched copy
eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco_function

# sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints on the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/layout/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# the full sign-off run on the routed design, then the project's own checks
SIGNOFF_FLAGS ?=
# the full sign-off of release 1.2 and of its ECO (release 1.2.1), one after the other since both record into
# runs/signoff.csv, then the project's own checks of both layouts
signoff: backend pin-order eco-source eco-views
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=$$?
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)-eco || status=$$?
	$(MAKE) checks eco-checks || status=$$?
	exit $${status:-0}

# the project's own checks on the ECO layout of release 1.2.1
eco-checks: eco-base layers-selftest eco-route-refusal eco-spares-selftest eco-masks eco-cells eco-scan eco-xprop eco-latency eco-spare-report eco-pin-order eco-views-compare

eco-cells: $(ECO_LAYOUT)/9_final.odb
	$(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*' $(CELL_GROUPS) \
	  --report $(ECO_LAYOUT)/final_cells.txt $(ECO_LAYOUT)/final.v
	$(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*' $(CELL_GROUPS) \
	  --report $(ECO_LAYOUT)/final_def_cells.txt $(ECO_LAYOUT)/final.def
	if [ -d $(ECO_VIEWS) ]; then cp $(ECO_LAYOUT)/final_cells.txt $(ECO_VIEWS)/$(TOP)_cells.txt; fi

# scan shift through the stitched chains; the capture reference is the 1.2 netlist with the ECO's scan connections
# alone, so the spare flops and the registers whose next state the ECO changes are left out of the comparison
# Each run captures one pattern from its own seed. With several patterns a run, the left-out flops' captures shift
# on through the chains during the next load and change what the SRAMs store, so their read data registers differed
# from the reference in the second pattern of seed 1.
eco-scan: $(ECO_LAYOUT)/9_final.odb
	mkdir -p $(ECO_DIR)/scan
	$(PYTHON) tests/scan/eco_reference.py $(LAYOUT_DIR)/final.v $(ECO_SPARES_DIR)/changes.tsv $(ECO_DIR)/scan/reference.v
	{ echo "# spare flops of the ECO and the registers whose next state it changes"
	  awk -F'\t' '$$2 == "flop" {print $$3}' $(ECO_SPARES_DIR)/assignment.tsv
	  for register in $(ECO_CHANGED_REGISTERS); do
	    awk -F'\t' -v name="$$register" 'NR > 1 {flop = $$4; gsub(/\\/, "", flop); if (index(flop, name "$$") == 1) print flop}' \
	      $(ECO_LAYOUT)/scan_chains.txt
	  done; } > $(ECO_DIR)/scan/left_out.txt
	test $$(grep -vc '^#' $(ECO_DIR)/scan/left_out.txt) -ge 7 || { cat $(ECO_DIR)/scan/left_out.txt; echo "eco-scan: flops to leave out not found"; exit 1; }
	for seed in 1 2 3 4 5 6 7 8; do
	  $(MAKE) scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_REFERENCE=$(ECO_DIR)/scan/reference.v \
	    SCAN_CHAIN_LIST=$(ECO_LAYOUT)/scan_chains.txt SCAN_OUT=$(ECO_DIR)/scan/seed_$$seed \
	    SCAN_LEFT_OUT=$(ECO_DIR)/scan/left_out.txt SCAN_SEED=$$seed CAPTURE_PATTERNS=1 > $(ECO_DIR)/scan/seed_$$seed.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/scan/seed_$$seed.log; exit 1; }
	  grep -E '^(SCAN|CAPTURE) (PASS|FAIL)' $(ECO_DIR)/scan/seed_$$seed.log | sed "s/^/seed $$seed: /"
	done

eco-xprop: $(ECO_SRC)/design.json
	$(MAKE) xprop XPROP_RTL=$(ECO_SRC)/rtl XPROP_OUT=$(ECO_DIR)/xprop

eco-latency: $(ECO_SRC)/design.json
	LATENCY_RTL=$(ECO_SRC)/rtl LATENCY_OUT=$(ECO_DIR)/latency tests/latency/run.sh

eco-spare-report: $(ECO_LAYOUT)/9_final.odb
	$(SPARE_REPORT) --def $(ECO_LAYOUT)/final.def --grid $(LAYOUT_DIR)/spares_grid.txt --used $(ECO_LAYOUT)/spares_used.txt \
	  --out $(ECO_LAYOUT)/spare_report.txt

eco-pin-order: eco-views
	cmp views/$(TOP)_pins.csv $(ECO_VIEWS)/$(TOP)_pins.csv || { echo "eco-pin-order: the ECO's pins differ from the contract"; exit 1; }
	$(PYTHON) flow/check_pins.py --lef $(ECO_VIEWS)/$(TOP).lef views/$(TOP)_pins.csv

# the spare assignment must refuse an unknown cut, a gate type out of reach and a long net on a weak driver
eco-spares-selftest: $(LAYOUT_DIR)/final.def
	for patch in tests/cases/eco/patch_refused_*.tsv; do
	  status=0
	  $(PYTHON) flow/eco_spares.py --patch $$patch $(ECO_SPARES_INPUTS) --out $(ECO_DIR)/spares_selftest \
	    > $(ECO_DIR)/spares_selftest.log 2>&1 || status=$$?
	  if [ $$status -ne 1 ]; then tail -5 $(ECO_DIR)/spares_selftest.log; echo "eco_spares did not refuse $$patch (exit $$status)"; exit 1; fi
	  grep -m 1 -i 'refuse\|fail' $(ECO_DIR)/spares_selftest.log || true
	done
	echo "eco_spares refused every case of tests/cases/eco/patch_refused_*"

# layer digests of a GDS against release 1.2's: every layer for the base, the held layers for the ECO's layout
GDS_LAYERS := $(PYTHON_EXE) flow/gds_layers.py --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads 4
HELD_LAYERS := $(foreach layer,Activ GatPoly Cont pSD NWell TopVia1 TopMetal1 TopVia2 TopMetal2,--held $(layer))
BASE_DIGEST := eco/base_1.2_layers.txt

# the routed DEF and the GDS that make rebuilds must be release 1.2's
eco-base: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	sha256sum --strict -c $(ECO_BASE_SHA)
	$(GDS_LAYERS) compare --gds $(LAYOUT_DIR)/final.gds --digest $(BASE_DIGEST) --held '*' | grep -v '^equal'

# masks that the ECO changed, against release 1.2's digests; a held layer that changed fails
eco-masks: $(ECO_LAYOUT)/final.gds
	$(GDS_LAYERS) compare --gds $(ECO_LAYOUT)/final.gds --digest $(BASE_DIGEST) $(HELD_LAYERS) > $(ECO_LAYOUT)/masks.txt \
	  || { cat $(ECO_LAYOUT)/masks.txt; exit 1; }
	grep -v '^equal' $(ECO_LAYOUT)/masks.txt

# the comparison passes a metal-only change and refuses a changed or missing held layer, an unparsed digest line
# and a moved cell, each with the exit status and message that its case gives
layers-selftest: $(LAYOUT_DIR)/final.gds
	work=$(BUILD)/layers_selftest
	rm -rf $$work && mkdir -p $$work
	for input in tests/cases/eco/layers_*; do
	  name=$$(basename $$input)
	  expected=$$(sed -n 's/^# expect: //p' $$input)
	  code=$$(sed -n 's/^# exit: //p' $$input)
	  if [ -z "$$expected" ] || [ -z "$$code" ]; then echo "$$input names no exit status or message"; exit 1; fi
	  gds=$(LAYOUT_DIR)/final.gds
	  digest=$(BASE_DIGEST)
	  if [[ $$input == *.py ]]; then
	    gds=$$work/$$name.gds
	    $(PYTHON_EXE) $$input $(LAYOUT_DIR)/final.gds $$gds
	  else
	    digest=$$work/$$name.txt
	    sed -f $$input $(BASE_DIGEST) > $$digest
	    if cmp -s $(BASE_DIGEST) $$digest; then echo "$$input changed nothing"; exit 1; fi
	  fi
	  status=0
	  $(GDS_LAYERS) compare --gds $$gds --digest $$digest $(HELD_LAYERS) > $$work/$$name.log 2>&1 || status=$$?
	  rm -f $$work/$$name.gds
	  if [ $$status -ne $$code ] || ! grep -F -- "$$expected" $$work/$$name.log; then
	    echo "gds_layers gave exit $$status on $$name, not $$code with '$$expected'"; exit 1
	  fi
	done
	echo "gds_layers gave the expected verdict on every case of tests/cases/eco/layers_*"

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

# the pin contract, which pin placement reads, against the order written from the routed views and the abstract
pin-order: views
	cmp views/$(TOP)_pins.csv $(VIEWS_DIR)/$(TOP)_pins.csv || { echo "pin-order: the routed pins differ from the contract"; exit 1; }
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
checks: backend-cells scan-shift xprop latency spare-report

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
test: docs unit eco-source eco-function eco-unit eco-unit-selftest cells-selftest pins-selftest buffer-report-selftest power-selftest function xprop latency gating gating-selftest \
  place equiv early floorplan-check floorplan-selftest spare-report-selftest scan-shift

# pictures of the routed block for the README and the run records, one with a ring around each spare cluster
route-picture: $(BUILD)/layout/final.def
	mkdir -p $(BUILD)/pictures
	FLOW_RESULTS=$(BUILD)/layout FLOW_CELLS=$(BUILD)/cells FLOW_SDC=constraints/$(TOP).sdc FLOW_THREADS=4 \
	  FLOW_PICTURE_DEF=$(BUILD)/layout/final.def FLOW_PICTURE=$(BUILD)/pictures/$(TOP)_route QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/route.log 2>&1
	convert $(BUILD)/pictures/$(TOP)_route_place.png -resize 800x -colors 64 runs/$(TOP)_route.png
	grep '^picture:' $(BUILD)/pictures/route.log
	marks=()
	while read -r shape points; do marks+=(-draw "$$shape $$points"); done < <(grep '^circle' $(BUILD)/pictures/$(TOP)_route_spares.mvg)
	test $${#marks[@]} -gt 0 || { echo "route-picture: no spare cluster to mark"; exit 1; }
	convert $(BUILD)/pictures/$(TOP)_route_die.png -fill none -stroke red -strokewidth 2 "$${marks[@]}" -resize 800x -colors 64 \
	  runs/$(TOP)_spares.png

# picture of the ECO layout with the spare cells that it used
eco-picture: $(ECO_LAYOUT)/9_final.odb
	mkdir -p $(ECO_DIR)/pictures
	FLOW_RESULTS=$(ECO_LAYOUT) FLOW_CELLS=$(BUILD)/cells FLOW_SDC=constraints/$(TOP).sdc FLOW_THREADS=4 \
	  FLOW_PICTURE_DEF=$(ECO_LAYOUT)/final.def FLOW_PICTURE=$(ECO_DIR)/pictures/$(TOP)_eco \
	  FLOW_PICTURE_USED=$(ECO_LAYOUT)/spares_used.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_DIR)/pictures/eco.log 2>&1 || { tail -20 $(ECO_DIR)/pictures/eco.log; exit 1; }
	grep '^picture:' $(ECO_DIR)/pictures/eco.log
	marks=()
	while read -r line; do marks+=(-draw "$$line"); done < $(ECO_DIR)/pictures/$(TOP)_eco_used.mvg
	test $${#marks[@]} -gt 0 || { echo "eco-picture: no used spare to mark"; exit 1; }
	convert $(ECO_DIR)/pictures/$(TOP)_eco_die.png "$${marks[@]}" -resize 1000x -colors 64 runs/$(TOP)_eco_spares.png

# cells, registers and area by unit from the synthesized and the routed netlist, for the plan
SIZES_RUN ?= F2
sizes: $(NETLIST) $(LAYOUT_DIR)/final.v $(CELL_DIR)/approved.txt
	$(PYTHON) flow/unit_sizes.py $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --synth $(NETLIST) \
	  --routed $(LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/final.def --run $(SIZES_RUN) --out doc/plan/sizes.rst

# repair and hold buffers of one layout stage by cause, then the table of every summary
LAYOUT ?= $(LAYOUT_DIR)
STAGE ?= 9_final
RUN ?=
BUFFER_SUMMARIES ?= runs/buffers
BUFFER_TABLE ?= doc/plan/buffers.rst
BUFFER_LIMITS := --liberty $(CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --wire-model $(PLATFORM)/setRC.tcl \
  --messages $(REPAIR_MESSAGES)
buffer-report: $(CELL_DIR)/approved.txt
	if [ -z "$(RUN)" ]; then echo "buffer-report: give RUN, the name of the layout in the table"; exit 1; fi
	mkdir -p $(BUILD)/buffers/$(RUN) $(BUFFER_SUMMARIES)
	dump=$(BUILD)/buffers/$(RUN)/$(STAGE).txt
	FLOW_BUFFER_DB=$(LAYOUT)/$(STAGE).odb FLOW_BUFFER_DUMP=$$dump $(BUFFER_DUMP) > $$dump.log 2>&1 \
	  || { tail -20 $$dump.log; exit 1; }
	$(PYTHON) flow/buffer_report.py summary --layout $(LAYOUT) --stage $(STAGE) --dump $$dump $(BUFFER_LIMITS) \
	  --run $(RUN) --out $(BUFFER_SUMMARIES)/$(RUN).json
	$(PYTHON) flow/buffer_report.py table --out $(BUFFER_TABLE) $(BUFFER_SUMMARIES)/*.json

# the buffer report must refuse an unknown repair message, an unparsed dump line, a dump cut short and a log
# left from another run
buffer-report-selftest: $(CELL_DIR)/approved.txt
	cases=tests/cases/buffer_report
	work=$(BUILD)/buffer_report_selftest
	prepare() {
	  rm -rf $$work && mkdir -p $$work/layout
	  cp $$cases/5_1_global.log $$work/layout/
	  sleep 0.05
	  touch $$work/layout/5_place.odb
	  sleep 0.05
	  cp $$cases/5_place.log $$work/layout/
	  cp $$cases/design.txt $$work/design.txt
	}
	summary() {
	  $(PYTHON) flow/buffer_report.py summary --layout $$work/layout --stage 5_place --dump $$work/design.txt \
	    $(BUFFER_LIMITS) --run selftest --out $$work/selftest.json
	}
	prepare
	summary
	for case in $$cases/*.sed; do
	  name=$$(basename $$case .sed)
	  prepare
	  target=$$work/design.txt
	  case $$name in log_*) target=$$work/layout/5_place.log;; esac
	  sed -i -f $$case $$target
	  status=0
	  summary || status=$$?
	  if [ $$status -ne 1 ]; then echo "buffer_report did not refuse $$name (exit $$status)"; exit 1; fi
	done
	prepare
	rm $$work/layout/5_1_global.log
	status=0
	summary || status=$$?
	if [ $$status -ne 1 ]; then echo "buffer_report did not refuse a missing log"; exit 1; fi
	prepare
	touch -d '1 hour ago' $$work/layout/5_place.log
	status=0
	summary || status=$$?
	if [ $$status -ne 1 ]; then echo "buffer_report did not refuse a log older than the one before it"; exit 1; fi
	echo "buffer_report refused every bad input of $$cases"

# spare clusters of the routed layout: cells and area, grid, reach from the registers and connections
SPARE_REPORT := $(PYTHON) flow/spare_report.py --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
spare-report:
	$(SPARE_REPORT) --def $(LAYOUT_DIR)/final.def --grid $(LAYOUT_DIR)/spares_grid.txt --out $(LAYOUT_DIR)/spare_report.txt

# the spare report passes the placed layout and must refuse each broken copy of it with the message that the
# case expects
spare-report-selftest:
	work=$(BUILD)/spare_report_selftest
	rm -rf $$work && mkdir -p $$work
	$(SPARE_REPORT) --def $(PLACED_DEF) --grid $(LAYOUT_DIR)/spares_grid.txt --out $$work/placed.txt > /dev/null \
	  || { grep '^SPARES FAIL' $$work/placed.txt; echo "spare_report did not pass $(PLACED_DEF)"; exit 1; }
	tail -1 $$work/placed.txt
	for case in tests/cases/spares/*.sed; do
	  name=$$(basename $$case .sed)
	  expected=$$(sed -n 's/^# expect: //p' $$case)
	  if [ -z "$$expected" ]; then echo "$$case names no expected message"; exit 1; fi
	  sed -f $$case $(PLACED_DEF) > $$work/$$name.def
	  if cmp -s $(PLACED_DEF) $$work/$$name.def; then echo "$$case changed nothing"; exit 1; fi
	  status=0
	  $(SPARE_REPORT) --def $$work/$$name.def --grid $(LAYOUT_DIR)/spares_grid.txt --out $$work/$$name.txt > /dev/null \
	    || status=$$?
	  rm $$work/$$name.def
	  if [ $$status -ne 1 ] || ! grep '^SPARES FAIL' $$work/$$name.txt | grep -F -- "$$expected"; then
	    echo "spare_report did not refuse $$name with '$$expected' (exit $$status)"; exit 1
	  fi
	done
	status=0
	$(SPARE_REPORT) --def $(PLACED_DEF) --grid $(LAYOUT_DIR)/spares_grid.txt --used tests/cases/spares/used_but_open.txt \
	  --out $$work/used_but_open.txt > /dev/null || status=$$?
	if [ $$status -ne 1 ] || ! grep -F 'SPARES FAIL: spare_00_nand2/Y drives nothing' $$work/used_but_open.txt; then
	  echo "spare_report did not refuse a used spare left open (exit $$status)"; exit 1
	fi
	echo "spare_report refused every case of tests/cases/spares"

# power at the typical corner of one layout: its own parasitics and port loads, then the activity of a run
POWER_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),$(call macro_lib,$(master),typ_1p20V_25C))
POWER_SETTINGS := FLOW_RESULTS=$(POWER_DIR) FLOW_CELLS=$(CELL_DIR) FLOW_SDC=$(SDC) FLOW_THREADS=4 \
  FLOW_POWER_LAYOUT=$(POWER_DIR)/layout FLOW_POWER_DEF=$(POWER_LAYOUT)/final.def
POWER_GROUPS := PYTHONPATH=flow $(PYTHON) flow/power_groups.py $(foreach lib,$(POWER_LIBS),--liberty $(lib))

# $(1) run name, $(2) activity file, $(3) further settings
power_run = mkdir -p $(POWER_DIR)/$(1) && $(POWER_SETTINGS) FLOW_POWER_STEP=power FLOW_POWER_DIR=$(POWER_DIR)/$(1) \
  FLOW_POWER_ACTIVITY=$(2) $(3) openroad -no_splash -exit flow/power.tcl > $(POWER_DIR)/$(1)/power.log 2>&1 \
  || { tail -20 $(POWER_DIR)/$(1)/power.log; exit 1; }; grep '^power:' $(POWER_DIR)/$(1)/power.log

$(POWER_DIR)/layout/ports.sdc: $(POWER_LAYOUT)/final.def flow/power.tcl flow/setup.tcl $(SDC)
	mkdir -p $(POWER_DIR)/layout
	$(POWER_SETTINGS) FLOW_POWER_STEP=layout FLOW_POWER_DIR=$(POWER_DIR)/layout openroad -no_splash -exit flow/power.tcl \
	  > $(POWER_DIR)/layout/layout.log 2>&1 || { tail -20 $(POWER_DIR)/layout/layout.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF' $(POWER_DIR)/layout/typ.spef
	awk '/^\*D_NET/ {nets++; total += $$3} END {printf "power: typical parasitics of %d nets, %.3f pF\n", nets, total}' \
	  $(POWER_DIR)/layout/typ.spef

# idle power of the layout, from the idle testbench
power-idle: $(POWER_DIR)/layout/ports.sdc $(POWER_DIR)/idle/idle.vcd
	$(call power_run,idle,$(POWER_DIR)/idle/idle.vcd,FLOW_POWER_SCOPE=idle_tb/dut)
	$(POWER_GROUPS) --netlist $(POWER_LAYOUT)/final.v --power $(POWER_DIR)/idle/instances.tsv \
	  --total $(POWER_DIR)/idle/total.txt --title "Idle power" --out $(POWER_DIR)/idle/groups.rst

# the method on the workload: the activity of a sign-off power run on the same layout, held to its total
power-workload: $(POWER_DIR)/layout/ports.sdc
	test -f $(POWER_SIGNOFF)/activity/activity.tcl || { echo "power-workload: FAIL, no activity in $(POWER_SIGNOFF)"; exit 1; }
	mkdir -p $(POWER_DIR)/workload
	printf 'namespace eval ::so {}\nsource %s\n' $(abspath $(POWER_SIGNOFF)/activity/activity.tcl) \
	  > $(POWER_DIR)/workload/activity.tcl
	$(call power_run,workload,$(POWER_DIR)/workload/activity.tcl)
	$(POWER_GROUPS) --netlist $(POWER_LAYOUT)/final.v --power $(POWER_DIR)/workload/instances.tsv \
	  --total $(POWER_DIR)/workload/total.txt --reference $(POWER_SIGNOFF)/report.json --title "Workload power" \
	  --out $(POWER_DIR)/workload/groups.rst

# workload power by group and unit from the table of a sign-off power run, on the netlist that it exported
power-groups:
	$(POWER_GROUPS) --netlist $(POWER_SIGNOFF)/layout/final.v --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --total $(POWER_SIGNOFF)/report.json --title "Workload power by sign-off" --out $(POWER_DIR)/signoff_groups.rst

# sign-off's power check alone on the routed design
power-signoff:
	signoff run $(CONFIG) --only power -j 4 --out $(POWER_SIGNOFF)

# the group script must pass its case and refuse each broken copy of it
power-selftest:
	PYTHON=$(PYTHON) tests/power/selftest.sh $(POWER_DIR)/selftest

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/cells $(BUILD)/views \
	  $(BUILD)/views_compare $(BUILD)/pin_order $(BUILD)/power
