# poppy runs on the release 1.2.1 copy that make eco-source writes: the register file's unit testbench, its refusal
# of a register file that keeps the ingest's class, and every run of the copy's bench
# included by the Makefile, or run alone as make -f tools/eco_sim.mk TARGET from the repository root

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= /usr/bin/python3
PDK_ROOT ?= /opt/pdk
ECO_SRC ?= $(BUILD)/eco/src
ECO_SIM_OUT ?= $(BUILD)/eco/sim
ECO_SIM_THREADS ?= 4

ECO_POPPY := poppy sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(ECO_SIM_THREADS) \
  --build-threads $(ECO_SIM_THREADS)
ECO_SIM_TIMEOUT := timeout 1800

# kit models of the macros and of the clock gate cell
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_SRAM_DIR := $(ECO_KIT)/sg13g2_sram/verilog
ECO_CELL_DIR := $(ECO_KIT)/sg13g2_stdcell/verilog
ECO_MODEL_LINES := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(ECO_SRAM_DIR)/$(macro).v) \
  "-v $(ECO_CELL_DIR)/sg13g2_stdcell.v" "-v $(ECO_CELL_DIR)/sg13g2_udp.v"

ECO_UNIT_TB := $(ECO_SRC)/tests/unit/reg_file_cause_tb.sv
ECO_UNIT_MUTANT := tests/cases/eco/ingest_class_kept.sed

.PHONY: eco-unit eco-unit-selftest eco-bench

# $(1) register file source, $(2) output folder; the log is $(2)/unit.log and the status that of the simulator
eco_unit_run = mkdir -p $(2) && $(ECO_SIM_TIMEOUT) $(ECO_POPPY) $(ECO_SRC)/rtl/htj2k_pkg.sv $(1) $(ECO_UNIT_TB) \
  --top reg_file_cause_tb --seed 1 > $(2)/unit.log 2>&1

eco_source_check = test -f $(ECO_SRC)/design.json -a -f $(ECO_UNIT_TB) \
  || { echo "$@: FAIL, no patched copy with its unit testbench in $(ECO_SRC) (make eco-source)"; exit 1; }

eco-unit:
	$(eco_source_check)
	$(call eco_unit_run,$(ECO_SRC)/rtl/reg_file.sv,$(ECO_SIM_OUT)/unit) && grep -q '^UNIT PASS' $(ECO_SIM_OUT)/unit/unit.log \
	  || { grep -m 20 'UNIT FAIL' $(ECO_SIM_OUT)/unit/unit.log || tail -n 20 $(ECO_SIM_OUT)/unit/unit.log; \
	    echo "eco-unit: FAIL in $(ECO_SIM_OUT)/unit/unit.log"; exit 1; }
	grep '^UNIT PASS' $(ECO_SIM_OUT)/unit/unit.log

# the same testbench on a register file that keeps the ingest's class when both sources report in one cycle
eco-unit-selftest:
	$(eco_source_check)
	mkdir -p $(ECO_SIM_OUT)/unit_selftest
	sed -f $(ECO_UNIT_MUTANT) $(ECO_SRC)/rtl/reg_file.sv > $(ECO_SIM_OUT)/unit_selftest/reg_file.sv
	if cmp -s $(ECO_SRC)/rtl/reg_file.sv $(ECO_SIM_OUT)/unit_selftest/reg_file.sv; then \
	  echo "eco-unit-selftest: FAIL, $(ECO_UNIT_MUTANT) changed nothing"; exit 1; \
	fi
	status=0; \
	$(call eco_unit_run,$(ECO_SIM_OUT)/unit_selftest/reg_file.sv,$(ECO_SIM_OUT)/unit_selftest) || status=$$?; \
	if [ $$status -eq 0 ] || grep -q '^UNIT PASS' $(ECO_SIM_OUT)/unit_selftest/unit.log \
	  || ! grep -q '^UNIT FAIL both sources in the same cycle' $(ECO_SIM_OUT)/unit_selftest/unit.log; then \
	  echo "eco-unit-selftest: FAIL, the unit testbench passed a register file that keeps the ingest's class"; exit 1; \
	fi
	grep -m 1 '^UNIT FAIL both sources in the same cycle' $(ECO_SIM_OUT)/unit_selftest/unit.log
	echo "eco-unit-selftest: PASS"

# every run that the copy's design file lists, at its first clock's period, from the repository root as sign-off runs it
# The design starts from random two-state values, as in sign-off's runs. From unknowns the resets run, which begins
# without a reset, trips the units' clock gate assertions in release 1.2 as well.
eco-bench:
	$(eco_source_check)
	mkdir -p $(ECO_SIM_OUT)/bench
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + design["bench"]["files"]))' $(ECO_SRC)/design.json > $(ECO_SIM_OUT)/bench/sources.txt
	{ printf '%s\n' $(ECO_MODEL_LINES); cat $(ECO_SIM_OUT)/bench/sources.txt; } > $(ECO_SIM_OUT)/bench/files.f
	top=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_SRC)/design.json); \
	dut=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(ECO_SRC)/design.json); \
	period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ECO_SRC)/design.json); \
	status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); \
	  log=$(ECO_SIM_OUT)/bench/$$name.log; \
	  run=0; \
	  $(ECO_SIM_TIMEOUT) $(ECO_POPPY) -f $(ECO_SIM_OUT)/bench/files.f --top $$top --seed 1 \
	    --two-state=random:1 --two-state-module $$dut $$arguments +period_ns=$$period > $$log 2>&1 || run=$$?; \
	  if [ $$run -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$arguments: BENCH PASS"; \
	  else \
	    status=1; \
	    echo "$$arguments: FAIL (exit $$run, $$log)"; \
	    grep -m 5 -E '^(BENCH FAIL|MISMATCH)' $$log || tail -n 5 $$log; \
	  fi; \
	done < <($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_SRC)/design.json); \
	exit $$status
