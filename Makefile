SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

TOP := htj2k_decoder
BUILD := build

# layout that a make call builds and checks: base is the requirements' outline, compact the
# derivative in the smaller outline, each with its own settings, pin contract, folders and configuration
OUTLINE ?= base
ifeq ($(OUTLINE),base)
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := _compact
else
$(error OUTLINE is $(OUTLINE), not base or compact)
endif
LEVEL := $(TOP)$(OUTLINE_SUFFIX)
OUTLINE_SETTINGS := flow/outline_$(OUTLINE).tcl
PIN_CONTRACT := views/$(LEVEL)_pins.csv
LAYOUT_DIR := $(BUILD)/layout$(OUTLINE_SUFFIX)
VIEWS_DIR := $(BUILD)/views$(OUTLINE_SUFFIX)
EQUIV_DIR := $(BUILD)/equiv$(OUTLINE_SUFFIX)
COMPARE_DIR := $(BUILD)/views_compare$(OUTLINE_SUFFIX)
SCAN_OUT := $(BUILD)/scan$(OUTLINE_SUFFIX)

# sign-off configurations: the two grades on the base layout built at 7.692 ns, and the compact derivative
CONFIG_130 := signoff/$(TOP)_130.toml
CONFIG_118 := signoff/$(TOP).toml
CONFIG_COMPACT := signoff/$(TOP)_compact.toml
# grade that the targets of one configuration and the power runs take; the derivative has the 130 MHz grade alone
GRADE ?= 130
CONFIG := $(if $(OUTLINE_SUFFIX),$(CONFIG_COMPACT),$(CONFIG_$(GRADE)))
GRADE_PERIOD_NS := $(if $(filter 130,$(GRADE)),7.692,$(if $(filter 118,$(GRADE)),8.474))
ifeq ($(GRADE_PERIOD_NS),)
$(error GRADE is $(GRADE), not 130 or 118)
endif
ifeq ($(OUTLINE)$(GRADE),compact118)
$(error the compact derivative has no 118 MHz grade)
endif
PYTHON := /usr/bin/python3
THREADS ?= 8

.PHONY: all crossing-hold base-digest base-digest-selftest test-function test-base test-compact gating-memory-test compact-place compact-pins eco-spares-selftest eco-logic-selftest eco-route-refusal layers-selftest test docs unit cases function early signoff pin-order pin-order-selftest pins-selftest checks latency gating \
  gating-selftest route-picture extra-drc sizes buffer-report buffer-report-selftest clean power-idle power-workload \
  power-memory-test ir-memory-test ir-workload \
  power-groups power-signoff power-selftest spare-report spare-report-selftest

# layout whose power is measured, and where the power runs write
POWER_LAYOUT ?= $(LAYOUT_DIR)
POWER_DIR ?= $(BUILD)/power$(OUTLINE_SUFFIX)_$(GRADE)
POWER_PERIOD_NS := $(GRADE_PERIOD_NS)
POWER_SIGNOFF ?= $(BUILD)/signoff/power$(OUTLINE_SUFFIX)_$(GRADE)

all: backend

# outputs of the ECO stage's self-tests
ECO_DIR := $(BUILD)/eco

include tools/flow.mk
include tools/backend.mk
include tools/sim.mk
include tools/eco.mk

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

# sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early$(OUTLINE_SUFFIX)

# both layouts, each compared with its release's routed DEF, then the full sign-off of the three configurations side
# by side, each with its own folder, log and share of the threads, then the project's own checks of each routed layout
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := $(CONFIG_130) $(CONFIG_118) $(CONFIG_COMPACT)
SIGNOFF_THREADS ?= 5
signoff:
	$(MAKE) OUTLINE=base backend pin-order base-digest base-digest-selftest
	$(MAKE) OUTLINE=compact backend pin-order base-digest base-digest-selftest
	mkdir -p $(BUILD)/signoff
	pids=()
	for config in $(SIGNOFF_CONFIGS); do
	  name=$$(basename $$config .toml)
	  signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 &
	  pids+=($$!)
	done
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done
	for config in $(SIGNOFF_CONFIGS); do tail -n 1 $(BUILD)/signoff/$$(basename $$config .toml).log; done
	$(MAKE) OUTLINE=base checks || status=$$?
	$(MAKE) OUTLINE=compact checks || status=$$?
	exit $${status:-0}

# the routed DEF of the outline, rebuilt from a release's commit, must be the one that its release run built, byte
# for byte; release 1.5's digests hold at commit fc556d5 (make base-digest BASE_RELEASE=1.5)
BASE_RELEASE ?= 1.6
BASE_DIGEST := eco/base_$(BASE_RELEASE)$(OUTLINE_SUFFIX).sha256
DIGEST_DEF ?= $(LAYOUT_DIR)/final.def
digest_check = expected=$$(awk '!/^\#/ && NF == 2 {print $$1}' $(BASE_DIGEST)); \
  test $${\#expected} -eq 64 || { echo "base-digest: FAIL, $(BASE_DIGEST) holds no SHA-256"; exit 1; }; \
  test -f $(1) || { echo "base-digest: FAIL, no routed DEF $(1)"; exit 1; }; \
  actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
  if [ "$$actual" != "$$expected" ]; then echo "base-digest: FAIL, $(1) has SHA-256 $$actual, not $(BASE_DIGEST)'s $$expected"; exit 1; fi; \
  echo "base-digest: PASS, $(1) has $(BASE_DIGEST)'s SHA-256 $$expected"
base-digest:
	$(call digest_check,$(DIGEST_DEF))

# the same comparison must refuse a copy with one cell moved by a site
base-digest-selftest:
	mkdir -p $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)
	perl -p tests/cases/digest/move_first_cell.pl $(DIGEST_DEF) > $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.def
	cmp -s $(DIGEST_DEF) $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.def && { echo "move_first_cell.pl changed nothing"; exit 1; }
	status=0
	( $(call digest_check,$(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.def) ) > $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.log 2>&1 || status=$$?
	rm $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.def
	if [ $$status -eq 0 ] || ! grep -q 'base-digest: FAIL, .* has SHA-256' $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.log; then
	  cat $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.log; echo "base-digest-selftest: FAIL, the moved cell was not refused"; exit 1
	fi
	cat $(BUILD)/digest_selftest$(OUTLINE_SUFFIX)/moved.log
	echo "base-digest-selftest: PASS"

# the derivative's pin contract holds 1.3's pins in their order, moved along each edge with the macros that they sit
# beside: the south pins with the middle south macro (1,191.36 to 1,002.24 um), the west and east pins with the
# band's middle (791.19 to 696.69 um); the committed file is the order written from the derivative's routed views
PIN_SHIFTS := --shift south=-189.12 --shift east=-94.50 --shift west=-94.50 --die 2789.64 1394.82
compact-pins:
	mkdir -p $(BUILD)/pin_contract
	$(PYTHON) flow/pin_contract.py --base views/$(TOP)_pins.csv $(PIN_SHIFTS) --out $(BUILD)/pin_contract/$(TOP)_compact_pins.csv
	diff <(grep -v '^#' $(BUILD)/pin_contract/$(TOP)_compact_pins.csv) <(grep -v '^#' views/$(TOP)_compact_pins.csv) \
	  || { echo "compact-pins: views/$(TOP)_compact_pins.csv differs from the derived rows"; exit 1; }
	echo "compact-pins: views/$(TOP)_compact_pins.csv holds the derived rows"

# The ECO stage's self-tests run on the routed layout that make builds, since the next metal change starts from the
# next release's routed database.

# the spare assignment must refuse an unknown cut, a gate type out of reach and a long net on a weak driver, each
# with the message that its case gives
ECO_SPARES_INPUTS := --def $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v --grid $(LAYOUT_DIR)/spares_grid.txt \
  --chains $(LAYOUT_DIR)/scan_chains.txt
eco-spares-selftest: $(LAYOUT_DIR)/final.def
	work=$(ECO_DIR)/spares_selftest
	mkdir -p $$work
	for patch in tests/cases/eco/patch_refused_*.tsv; do
	  name=$$(basename $$patch .tsv)
	  expected=$$(sed -n 's/^# expect: //p' $$patch)
	  if [ -z "$$expected" ]; then echo "$$patch names no expected message"; exit 1; fi
	  status=0
	  $(PYTHON) flow/eco_spares.py --patch $$patch $(ECO_SPARES_INPUTS) --out $$work/$$name > $$work/$$name.log 2>&1 \
	    || status=$$?
	  if [ $$status -ne 1 ] || ! grep -F -- "$$expected" $$work/$$name.log; then
	    tail -5 $$work/$$name.log
	    echo "eco_spares did not refuse $$patch with '$$expected' (exit $$status)"; exit 1
	  fi
	done
	echo "eco_spares refused every case of tests/cases/eco/patch_refused_*"

# the logic step must refuse a register whose next state changes outside the expected list: the synthesized netlist
# with one gate changed, against the routed netlist of the same RTL
eco-logic-selftest: $(NETLIST) $(LAYOUT_DIR)/final.v $(CELL_DIR)/approved.txt
	work=$(ECO_DIR)/logic_selftest
	rm -rf $$work && mkdir -p $$work
	case=tests/cases/eco/logic_unrelated_change.sed
	expected=$$(sed -n 's/^# expect: //p' $$case)
	if [ -z "$$expected" ]; then echo "$$case names no expected message"; exit 1; fi
	sed -f $$case $(NETLIST) > $$work/$(TOP).v
	if cmp -s $(NETLIST) $$work/$(TOP).v; then echo "$$case changed nothing"; exit 1; fi
	status=0
	$(PYTHON) flow/eco_logic.py --base $(LAYOUT_DIR)/final.v --patched $$work/$(TOP).v \
	  --liberty $(CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --out $$work > $$work/eco_logic.log 2>&1 || status=$$?
	rm $$work/$(TOP).v
	if [ $$status -ne 1 ] || ! grep -F -- "$$expected" $$work/eco_logic.log; then
	  tail -5 $$work/eco_logic.log
	  echo "eco_logic did not refuse $$case with '$$expected' (exit $$status)"; exit 1
	fi
	echo "eco_logic refused the netlist of $$case"

# the layer comparison passes a metal-only change and refuses a changed or missing held layer, an unparsed digest
# line and a moved cell, each with the exit status and message that its case gives, against a digest of this build's
# GDS
GDS_LAYERS := $(PYTHON_EXE) flow/gds_layers.py --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads 4
HELD_LAYERS := $(foreach layer,Activ GatPoly Cont pSD NWell TopVia1 TopMetal1 TopVia2 TopMetal2,--held $(layer))
layers-selftest: $(LAYOUT_DIR)/final.gds
	work=$(BUILD)/layers_selftest
	rm -rf $$work && mkdir -p $$work
	base=$$work/base_layers.txt
	$(GDS_LAYERS) write --gds $(LAYOUT_DIR)/final.gds --origin "$(LAYOUT_DIR)/final.gds of this build" --out $$base
	for input in tests/cases/eco/layers_*; do
	  name=$$(basename $$input)
	  expected=$$(sed -n 's/^# expect: //p' $$input)
	  code=$$(sed -n 's/^# exit: //p' $$input)
	  if [ -z "$$expected" ] || [ -z "$$code" ]; then echo "$$input names no exit status or message"; exit 1; fi
	  gds=$(LAYOUT_DIR)/final.gds
	  digest=$$base
	  if [[ $$input == *.py ]]; then
	    gds=$$work/$$name.gds
	    $(PYTHON_EXE) $$input $(LAYOUT_DIR)/final.gds $$gds
	  else
	    digest=$$work/$$name.txt
	    sed -f $$input $$base > $$digest
	    if cmp -s $$base $$digest; then echo "$$input changed nothing"; exit 1; fi
	  fi
	  status=0
	  $(GDS_LAYERS) compare --gds $$gds --digest $$digest $(HELD_LAYERS) > $$work/$$name.log 2>&1 || status=$$?
	  rm -f $$work/$$name.gds
	  if [ $$status -ne $$code ] || ! grep -F -- "$$expected" $$work/$$name.log; then
	    echo "gds_layers gave exit $$status on $$name, not $$code with '$$expected'"; exit 1
	  fi
	done
	echo "gds_layers gave the expected verdict on every case of tests/cases/eco/layers_*"

# the kit's extra DRC rules, left out of the main configuration for their run time, on a copy of a layout; the
# grade's configuration is copied with its include of the common settings pointed at a copy of those, in which the
# extra rules are on and the layout files are the copies
EXTRA_DRC_LAYOUT ?= $(LAYOUT_DIR)
EXTRA_DRC_DIR := $(BUILD)/extra_drc$(OUTLINE_SUFFIX)
COMMON_CONFIG := signoff/$(TOP)_common.toml
EXTRA_COMMON := $(EXTRA_DRC_DIR)/$(TOP)_common_extra.toml
extra-drc:
	mkdir -p $(EXTRA_DRC_DIR)
	cp $(EXTRA_DRC_LAYOUT)/final.def $(EXTRA_DRC_LAYOUT)/final.gds $(EXTRA_DRC_DIR)/
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	  -e 's|^def = .*|def = "$(EXTRA_DRC_DIR)/final.def"|' -e 's|^gds = .*|gds = "$(EXTRA_DRC_DIR)/final.gds"|' \
	  $(COMMON_CONFIG) > $(EXTRA_COMMON)
	sed -e 's|"$(COMMON_CONFIG)"|"$(EXTRA_COMMON)"|' $(CONFIG) > $(EXTRA_DRC_DIR)/$(LEVEL)_extra.toml
	grep -q '^extra_rules = true' $(EXTRA_COMMON) || { echo "extra-drc: the extra rules are not on"; exit 1; }
	grep -q '^def = "$(EXTRA_DRC_DIR)/final.def"' $(EXTRA_COMMON) && grep -q '^gds = "$(EXTRA_DRC_DIR)/final.gds"' $(EXTRA_COMMON) \
	  || { echo "extra-drc: the layout files are not the copies"; exit 1; }
	grep -qF '"$(EXTRA_COMMON)"' $(EXTRA_DRC_DIR)/$(LEVEL)_extra.toml || { echo "extra-drc: $(CONFIG) does not include $(COMMON_CONFIG)"; exit 1; }
	signoff validate $(EXTRA_DRC_DIR)/$(LEVEL)_extra.toml
	signoff run $(EXTRA_DRC_DIR)/$(LEVEL)_extra.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/extra_drc$(OUTLINE_SUFFIX)

# worst hold between clk and reg_clk in shift and capture at both corners, from the hand-off views; the sign-off's
# slack check judges it
crossing-hold: views
	mkdir -p $(BUILD)/crossing_hold$(OUTLINE_SUFFIX)
	for mode in shift capture; do for corner in fast slow; do \
	  FLOW_VIEWS=$(VIEWS_DIR) FLOW_CELLS=$(CELL_DIR) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	    FLOW_RESULTS=$(BUILD)/crossing_hold$(OUTLINE_SUFFIX) sta -no_splash -exit flow/crossing_hold.tcl \
	    > $(BUILD)/crossing_hold$(OUTLINE_SUFFIX)/$${mode}_$$corner.log 2>&1 || { tail -5 $(BUILD)/crossing_hold$(OUTLINE_SUFFIX)/$${mode}_$$corner.log; exit 1; }; \
	  grep '^crossing-hold' $(BUILD)/crossing_hold$(OUTLINE_SUFFIX)/$${mode}_$$corner.log; \
	done; done

# the pin contract, which pin placement reads, against the order written from the routed views and the abstract
pin-order: views
	cmp $(PIN_CONTRACT) $(VIEWS_DIR)/$(TOP)_pins.csv || { echo "pin-order: the routed pins differ from $(PIN_CONTRACT)"; exit 1; }
	$(PYTHON) flow/check_pins.py --lef $(VIEWS_DIR)/$(TOP).lef $(PIN_CONTRACT)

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
checks: SCAN_NETLIST = $(LAYOUT_DIR)/final.v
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

# the bench's memory_test run under the gating monitor
gating-memory-test:
	GATING_OUT=$(BUILD)/gating_memory_test GATING_TESTS=+test=memory_test \
	  tests/gating/run.sh

# read-to-output latency of every level-1 sample, 9/7, no stalls
latency:
	tests/latency/run.sh

# top-level testbench runs of tests/cases/top/runs.txt, some with the codestream held back before a chosen packet
.PHONY: top-bench
top-bench:
	TOP_OUT=$(BUILD)/top tests/top/run.sh

# CI: the model's unit tests and the self-tests of the project's checks, then synthesis, and then three branches side
# by side, each with its own log: the function checks with the simulations, the base outline through placement with
# equivalence, the early sign-off run, the floorplan check, the scan shift and the memory_test run under the gating
# monitor, and the compact derivative through placement with the memory test's unit testbench. The layout branches
# take half of THREADS each for their sign-off runs, and their placement keeps its pinned thread count, so their results are those of a run alone. The branches never remake the cell list or
# the netlist (make -o), which only the first step writes.
TEST_LOG_DIR := $(BUILD)/test
TEST_HALF_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
TEST_SHARED := -o $(CELL_DIR)/approved.txt -o $(NETLIST)
test:
	$(MAKE) docs unit reg-file-unit reg-file-unit-selftest reg-reset-skew reg-reset-skew-selftest cells-selftest \
	  pins-selftest buffer-report-selftest power-selftest synth
	mkdir -p $(TEST_LOG_DIR)
	$(MAKE) $(TEST_SHARED) test-function > $(TEST_LOG_DIR)/function.log 2>&1 & function_pid=$$!
	$(MAKE) $(TEST_SHARED) OUTLINE=base THREADS=$(TEST_HALF_THREADS) test-base > $(TEST_LOG_DIR)/base.log 2>&1 & base_pid=$$!
	$(MAKE) $(TEST_SHARED) OUTLINE=compact THREADS=$(TEST_HALF_THREADS) test-compact > $(TEST_LOG_DIR)/compact.log 2>&1 & compact_pid=$$!
	status=0
	for branch in function:$$function_pid base:$$base_pid compact:$$compact_pid; do
	  if wait $${branch#*:}; then result=PASS; else result=FAIL; status=1; fi
	  echo "==== test branch $${branch%%:*}: $$result ($(TEST_LOG_DIR)/$${branch%%:*}.log)"
	  cat $(TEST_LOG_DIR)/$${branch%%:*}.log
	done
	exit $$status

# function checks on the sources (the bench's runs in the sign-off's Verilator build among them) and the
# simulations of the RTL, with every bench run in the project's four-state simulator; the memory test's unit
# testbench and gating run stand in the layout branches, which are shorter
test-function: function bench-sim bench-sim-selftest xprop latency top-bench gating gating-selftest

# the base outline through placement; the scan shift reads the placed netlist that this flow has just written
test-base: SCAN_NETLIST = $(LAYOUT_DIR)/5_place.v
test-base: place equiv early floorplan-check floorplan-selftest spare-report-selftest scan-shift gating-memory-test

# the compact derivative through placement, then the memory test's unit testbench
test-compact: compact-place memory-test-unit memory-test-unit-selftest

# the compact derivative through placement: the early sign-off run, the floorplan check with its refused cases and
# its pin rows; its netlists are proved equal to the RTL by the full sign-off's equivalence check, not here, which
# keeps CI near its time
compact-place:
	$(MAKE) OUTLINE=compact place early floorplan-check floorplan-selftest compact-pins

# pictures of the routed block for the README and the run records, one with a ring around each spare cluster
route-picture: $(LAYOUT_DIR)/final.def
	mkdir -p $(BUILD)/pictures
	FLOW_RESULTS=$(LAYOUT_DIR) FLOW_CELLS=$(BUILD)/cells FLOW_SDC=constraints/$(TOP).sdc FLOW_THREADS=4 \
	  FLOW_PICTURE_DEF=$(LAYOUT_DIR)/final.def FLOW_PICTURE=$(BUILD)/pictures/$(LEVEL)_route QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/$(LEVEL)_route.log 2>&1
	convert $(BUILD)/pictures/$(LEVEL)_route_place.png -resize 800x -colors 64 runs/$(LEVEL)_route.png
	grep '^picture:' $(BUILD)/pictures/$(LEVEL)_route.log
	marks=()
	while read -r shape points; do marks+=(-draw "$$shape $$points"); done < <(grep '^circle' $(BUILD)/pictures/$(LEVEL)_route_spares.mvg)
	test $${#marks[@]} -gt 0 || { echo "route-picture: no spare cluster to mark"; exit 1; }
	convert $(BUILD)/pictures/$(LEVEL)_route_die.png -fill none -stroke red -strokewidth 2 "$${marks[@]}" -resize 800x -colors 64 \
	  runs/$(LEVEL)_spares.png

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
POWER_SETTINGS := CLK_PERIOD_NS=$(POWER_PERIOD_NS) FLOW_RESULTS=$(POWER_DIR) FLOW_CELLS=$(CELL_DIR) FLOW_SDC=$(SDC) FLOW_THREADS=4 \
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

# power of the layout during a memory test, from the memory test's testbench
power-memory-test: $(POWER_DIR)/layout/ports.sdc $(POWER_DIR)/memory_test/memory_test.vcd
	$(call power_run,memory_test,$(POWER_DIR)/memory_test/memory_test.vcd,FLOW_POWER_SCOPE=memory_test_tb/dut)
	$(POWER_GROUPS) --netlist $(POWER_LAYOUT)/final.v --power $(POWER_DIR)/memory_test/instances.tsv \
	  --total $(POWER_DIR)/memory_test/total.txt --title "Memory test power" --out $(POWER_DIR)/memory_test/groups.rst

# static IR drop of the layout at the typical corner with the activity of a run, fed at the block's supply pins
IR_LIMIT_PCT ?= 1.5

# $(1) run name, $(2) activity file, $(3) further settings
ir_run = mkdir -p $(POWER_DIR)/$(1) && $(POWER_SETTINGS) FLOW_POWER_DIR=$(POWER_DIR)/$(1) FLOW_POWER_ACTIVITY=$(2) \
  FLOW_IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(3) openroad -no_splash -exit flow/ir_drop.tcl > $(POWER_DIR)/$(1)/ir.log 2>&1 \
  || { grep -E '^(ir:|Error)' $(POWER_DIR)/$(1)/ir.log || tail -5 $(POWER_DIR)/$(1)/ir.log; exit 1; }; grep '^ir:' $(POWER_DIR)/$(1)/ir.log

# sign-off judges the drop on the workload alone, so the memory test's drop is held to the project's bar here
ir-memory-test: $(POWER_DIR)/layout/ports.sdc $(POWER_DIR)/memory_test/memory_test.vcd
	$(call ir_run,ir_memory_test,$(POWER_DIR)/memory_test/memory_test.vcd,FLOW_POWER_SCOPE=memory_test_tb/dut)

# the method on the workload: the activity of a sign-off run on the same layout, held to its drop
ir-workload: $(POWER_DIR)/layout/ports.sdc
	test -f $(POWER_SIGNOFF)/activity/activity.tcl || { echo "ir-workload: FAIL, no activity in $(POWER_SIGNOFF)"; exit 1; }
	mkdir -p $(POWER_DIR)/ir_workload
	printf 'namespace eval ::so {}\nsource %s\n' $(abspath $(POWER_SIGNOFF)/activity/activity.tcl) \
	  > $(POWER_DIR)/ir_workload/activity.tcl
	$(call ir_run,ir_workload,$(POWER_DIR)/ir_workload/activity.tcl,FLOW_IR_REFERENCE=$(POWER_SIGNOFF)/report.json)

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
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/layout_compact $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/equiv_compact \
	  $(BUILD)/cells $(BUILD)/views $(BUILD)/views_compact $(BUILD)/views_compare_compact \
	  $(BUILD)/views_compare $(BUILD)/pin_order $(BUILD)/power
