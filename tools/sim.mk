# poppy runs of the project's own checks: the unit testbenches of the register file and the memory test, the
# four-state reset run and the scan shift run
# included by the Makefile, or run alone as make -f tools/sim.mk TARGET from the repository root

BUILD ?= build
PYTHON ?= /usr/bin/python3
PDK_ROOT ?= /opt/pdk
SIM_THREADS ?= 4

# kit models: macros and cells in their functional form
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_DIR := $(SIM_KIT)/sg13g2_sram/verilog
SIM_CELL_DIR := $(SIM_KIT)/sg13g2_stdcell/verilog
SIM_MACROS := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SIM_MACRO_CORES := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_MODEL_LINES := $(SIM_MACROS) $(SIM_MACRO_CORES) "-v $(SIM_CELL_DIR)/sg13g2_stdcell.v" \
  "-v $(SIM_CELL_DIR)/sg13g2_udp.v"
sim_comma := ,
SIM_PIN_MODELS := $(subst $() ,$(sim_comma),$(strip $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_MACROS)))

# four states from an unknown start, no specify blocks, so the cells are zero-delay
POPPY_SIM := poppy sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)
SIM_TIMEOUT := timeout 1800

.PHONY: reg-file-unit reg-file-unit-selftest reg-reset-skew reg-reset-skew-selftest memory-test-unit \
  memory-test-unit-selftest xprop xprop-netlist xprop-selftest scan-shift scan-selftest power-activity \
  power-activity-memory-test bench-sim bench-sim-selftest

# the register file alone, both error sources and CLEAR in chosen and random cycles
REG_FILE_OUT ?= $(BUILD)/reg_file_unit
REG_FILE_MUTANT := tests/cases/reg_file/ingest_class_kept.sed

# $(1) register file source, $(2) output folder; the log is $(2)/unit.log and the status that of the simulator
reg_file_run = mkdir -p $(2) && $(SIM_TIMEOUT) $(POPPY_SIM) rtl/htj2k_pkg.sv $(1) tests/unit/reg_file_cause_tb.sv \
  --top reg_file_cause_tb --seed 1 > $(2)/unit.log 2>&1

reg-file-unit:
	$(call reg_file_run,rtl/reg_file.sv,$(REG_FILE_OUT)/unit) && grep -q '^UNIT PASS' $(REG_FILE_OUT)/unit/unit.log \
	  || { grep -m 20 'UNIT FAIL' $(REG_FILE_OUT)/unit/unit.log || tail -n 20 $(REG_FILE_OUT)/unit/unit.log; \
	    echo "reg-file-unit: FAIL in $(REG_FILE_OUT)/unit/unit.log"; exit 1; }
	grep '^UNIT PASS' $(REG_FILE_OUT)/unit/unit.log

# the same testbench on a register file that keeps the ingest's class when both sources report in one cycle
reg-file-unit-selftest:
	mkdir -p $(REG_FILE_OUT)/selftest
	sed -f $(REG_FILE_MUTANT) rtl/reg_file.sv > $(REG_FILE_OUT)/selftest/reg_file.sv
	if cmp -s rtl/reg_file.sv $(REG_FILE_OUT)/selftest/reg_file.sv; then \
	  echo "reg-file-unit-selftest: FAIL, $(REG_FILE_MUTANT) changed nothing"; exit 1; \
	fi
	status=0; \
	$(call reg_file_run,$(REG_FILE_OUT)/selftest/reg_file.sv,$(REG_FILE_OUT)/selftest) || status=$$?; \
	if [ $$status -eq 0 ] || grep -q '^UNIT PASS' $(REG_FILE_OUT)/selftest/unit.log \
	  || ! grep -q '^UNIT FAIL both sources in the same cycle' $(REG_FILE_OUT)/selftest/unit.log; then \
	  echo "reg-file-unit-selftest: FAIL, the unit testbench passed a register file that keeps the ingest's class"; exit 1; \
	fi
	grep -m 1 '^UNIT FAIL both sources in the same cycle' $(REG_FILE_OUT)/selftest/unit.log
	echo "reg-file-unit-selftest: PASS"

# the register port, bridge and register file with one of the bridge's two synchronized resets 0.3 ns late (bridge,
# main) or neither (none), and rst_n falling in every 0.1 ns step of each reg_clk cycle of an access
REG_RESET_OUT ?= $(BUILD)/reg_reset_skew
REG_RESET_MUTANT := tests/cases/reg_reset_skew/release_cleared_high.sed

# $(1) register bridge source, $(2) output folder
reg_reset_files = mkdir -p $(2) && printf '%s\n' rtl/htj2k_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/reg_port.sv \
  $(1) rtl/reg_file.sv tests/unit/reg_reset_skew_tb.sv > $(2)/files.f

# $(1) output folder, $(2) late reset; the log is $(1)/$(2).log and the status that of the simulator
reg_reset_run = $(SIM_TIMEOUT) $(POPPY_SIM) -f $(1)/files.f --top reg_reset_skew_tb --seed 1 +path=$(2) \
  > $(1)/$(2).log 2>&1

reg-reset-skew:
	$(call reg_reset_files,rtl/reg_bridge.sv,$(REG_RESET_OUT))
	for path in bridge main none; do \
	  $(call reg_reset_run,$(REG_RESET_OUT),$$path) && grep -q '^UNIT PASS' $(REG_RESET_OUT)/$$path.log \
	    || { grep -m 20 '^UNIT FAIL' $(REG_RESET_OUT)/$$path.log || tail -n 20 $(REG_RESET_OUT)/$$path.log; \
	      echo "reg-reset-skew: FAIL in $(REG_RESET_OUT)/$$path.log"; exit 1; }; \
	  grep -E '^(reg_ack rose|reg_reset_skew)' $(REG_RESET_OUT)/$$path.log; \
	done
	echo "reg-reset-skew: PASS"

# the same testbench on a bridge whose release flag a main reset clears to "released"
reg-reset-skew-selftest:
	mkdir -p $(REG_RESET_OUT)/selftest
	sed -f $(REG_RESET_MUTANT) rtl/reg_bridge.sv > $(REG_RESET_OUT)/selftest/reg_bridge.sv
	if cmp -s rtl/reg_bridge.sv $(REG_RESET_OUT)/selftest/reg_bridge.sv; then \
	  echo "reg-reset-skew-selftest: FAIL, $(REG_RESET_MUTANT) changed nothing"; exit 1; \
	fi
	$(call reg_reset_files,$(REG_RESET_OUT)/selftest/reg_bridge.sv,$(REG_RESET_OUT)/selftest)
	status=0; \
	$(call reg_reset_run,$(REG_RESET_OUT)/selftest,bridge) || status=$$?; \
	if [ $$status -eq 0 ] || grep -q '^UNIT PASS' $(REG_RESET_OUT)/selftest/bridge.log \
	  || ! grep -q '^UNIT FAIL .*reg_ack rose .* while it was low' $(REG_RESET_OUT)/selftest/bridge.log; then \
	  echo "reg-reset-skew-selftest: FAIL, the testbench passed a bridge that acknowledges in reset"; exit 1; \
	fi
	grep -m 1 '^UNIT FAIL .*reg_ack rose' $(REG_RESET_OUT)/selftest/bridge.log
	echo "reg-reset-skew-selftest: PASS"

# every run of the bench in poppy, in four states from an unknown start, with the RTL's assertions (the sign-off's
# Verilator runs of the bench start every register at zero); tests/bench_sim/judge.py judges each run, and a run listed in
# tests/cases/bench_sim/listed_misses.txt may fail only before its first reset, which a bound probe reports
BENCH_SIM_OUT ?= $(BUILD)/bench_sim
BENCH_SIM_LISTED := tests/cases/bench_sim/listed_misses.txt
BENCH_SIM_MUTANT := tests/cases/bench_sim/descriptor_missed.sed

# $(1) RTL folder, $(2) output folder
bench_sim_files = mkdir -p $(2) && { printf '%s\n' $(SIM_MACROS) $(SIM_MACRO_CORES) \
    "-v $(SIM_CELL_DIR)/sg13g2_stdcell.v" "-v $(SIM_CELL_DIR)/sg13g2_udp.v"; \
  $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))' $(1); \
  $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; \
  echo tests/bench_sim/first_reset_probe.sv; } > $(2)/files.f

# $(1) output folder, $(2) plusargs of the runs, one a line; each run leaves its log in the folder
bench_sim_runs = status=0; count=0; period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
  while read -r arguments; do \
    name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); count=$$((count + 1)); run_status=0; \
    $(SIM_TIMEOUT) $(POPPY_SIM) -f $(1)/files.f --top tb_htj2k_decoder --seed 1 $$arguments +period_ns=$$period \
      < /dev/null > $(1)/$$name.log 2>&1 || run_status=$$?; \
    $(PYTHON) tests/bench_sim/judge.py --log $(1)/$$name.log --status $$run_status --arguments "$$arguments" \
      --listed $(BENCH_SIM_LISTED) || status=1; \
  done <<< "$(2)"; \
  echo "$$count runs in $(1)"; test $$status -eq 0 && test $$count -gt 0

bench-sim:
	$(call bench_sim_files,rtl,$(BENCH_SIM_OUT))
	runs=$$($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	$(call bench_sim_runs,$(BENCH_SIM_OUT),$$runs) || { echo "bench-sim: FAIL in $(BENCH_SIM_OUT)"; exit 1; }
	echo "bench-sim: PASS"

# the listed resets run must fail after its first reset on an RTL copy whose cleanup decoder lets a descriptor meet
# a stopped clock
bench-sim-selftest:
	rm -rf $(BENCH_SIM_OUT)/selftest
	mkdir -p $(BENCH_SIM_OUT)/selftest
	cp -r rtl $(BENCH_SIM_OUT)/selftest/rtl
	sed -i -f $(BENCH_SIM_MUTANT) $(BENCH_SIM_OUT)/selftest/rtl/cleanup_decoder.sv
	cmp -s rtl/cleanup_decoder.sv $(BENCH_SIM_OUT)/selftest/rtl/cleanup_decoder.sv \
	  && { echo "bench-sim-selftest: $(BENCH_SIM_MUTANT) changed nothing"; exit 1; } || true
	$(call bench_sim_files,$(BENCH_SIM_OUT)/selftest/rtl,$(BENCH_SIM_OUT)/selftest)
	status=0; runs='+test=resets +seed=5'; \
	( $(call bench_sim_runs,$(BENCH_SIM_OUT)/selftest,$$runs) ) > $(BENCH_SIM_OUT)/selftest/judge.log 2>&1 || status=$$?; \
	cat $(BENCH_SIM_OUT)/selftest/judge.log; \
	if [ $$status -eq 0 ] || ! grep -q 'after the first reset, .*cleanup_decoder: input event with the unit clock stopped' \
	  $(BENCH_SIM_OUT)/selftest/judge.log; then \
	  echo "bench-sim-selftest: FAIL, a descriptor meeting a stopped clock was not refused after the first reset"; exit 1; \
	fi
	echo "bench-sim-selftest: PASS"

# the memory test controller with one SRAM wrapper on a faulty macro model, a run for each case of the reference
# model that one wrapper holds
MEMORY_TEST_OUT ?= $(BUILD)/memory_test_unit
MEMORY_TEST_CASES := tests/cases/memory_test
MEMORY_TEST_MUTANT := tests/cases/memory_test/no_compare.sed

# $(1) folder of the two wrappers, $(2) output folder
memory_test_files = mkdir -p $(2) && printf '%s\n' rtl/htj2k_pkg.sv rtl/clock_gate.sv rtl/memory_test.sv \
  $(1)/sram_1p_512x64.sv $(1)/sram_2p_512x32.sv tests/memory_test/faulty_array.sv \
  tests/memory_test/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tests/memory_test/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  "-v $(SIM_CELL_DIR)/sg13g2_stdcell.v" "-v $(SIM_CELL_DIR)/sg13g2_udp.v" tests/memory_test/memory_test_unit_tb.sv \
  > $(2)/files.f

# $(1) output folder, whose cases.txt gives a wrapper's port index, a run name and plusargs on each line
# Every run leaves its NAME.log there, and the call fails unless every run passes.
memory_test_runs = passed=0; failed=0; \
  while read -r wrapper name plusargs; do \
    if $(SIM_TIMEOUT) $(POPPY_SIM) -f $(1)/files.f --top memory_test_unit_tb -G PORT=$$wrapper --seed 1 $$plusargs \
      < /dev/null > $(1)/$$name.log 2>&1 && grep -q '^UNIT PASS' $(1)/$$name.log; then \
      passed=$$((passed + 1)); \
    else \
      failed=$$((failed + 1)); \
      echo "$$name: FAIL in $(1)/$$name.log"; \
      grep -m 5 '^UNIT FAIL' $(1)/$$name.log || tail -n 5 $(1)/$$name.log; \
    fi; \
  done < $(1)/cases.txt; \
  echo "$$passed runs passed, $$failed failed"; \
  test $$failed -eq 0 && test $$passed -gt 0

memory-test-unit:
	$(call memory_test_files,rtl,$(MEMORY_TEST_OUT)/unit)
	$(PYTHON) tests/memory_test/gen_unit_faults.py $(MEMORY_TEST_OUT)/unit
	cmp $(MEMORY_TEST_CASES)/unit_faults.hex $(MEMORY_TEST_OUT)/unit/unit_faults.hex \
	  || { echo "memory-test-unit: FAIL, $(MEMORY_TEST_CASES)/unit_faults.hex differs from what the model gives now"; exit 1; }
	$(PYTHON) tests/memory_test/unit_cases.py $(MEMORY_TEST_CASES) > $(MEMORY_TEST_OUT)/unit/cases.txt
	$(call memory_test_runs,$(MEMORY_TEST_OUT)/unit) \
	  || { echo "memory-test-unit: FAIL in $(MEMORY_TEST_OUT)/unit"; exit 1; }
	echo "memory-test-unit: PASS"

# a stuck bit on a single-port wrapper and on each port of a two-port wrapper, with every comparator held at match
memory-test-unit-selftest:
	mkdir -p $(MEMORY_TEST_OUT)/selftest/rtl
	for wrapper in sram_1p_512x64 sram_2p_512x32; do \
	  sed -f $(MEMORY_TEST_MUTANT) rtl/$$wrapper.sv > $(MEMORY_TEST_OUT)/selftest/rtl/$$wrapper.sv || exit 1; \
	  if cmp -s rtl/$$wrapper.sv $(MEMORY_TEST_OUT)/selftest/rtl/$$wrapper.sv; then \
	    echo "memory-test-unit-selftest: FAIL, $(MEMORY_TEST_MUTANT) changed nothing in $$wrapper.sv"; exit 1; \
	  fi; \
	done
	$(call memory_test_files,$(MEMORY_TEST_OUT)/selftest/rtl,$(MEMORY_TEST_OUT)/selftest)
	$(PYTHON) tests/memory_test/unit_cases.py $(MEMORY_TEST_CASES) 2> /dev/null \
	  | grep -E '^[0-9]+ fault_[0-9]+_port(3|8|9)_stuck1 .* \+mask=0 .* \+both=0 ' \
	  > $(MEMORY_TEST_OUT)/selftest/cases.txt || true
	test $$(wc -l < $(MEMORY_TEST_OUT)/selftest/cases.txt) -eq 3 \
	  || { echo "memory-test-unit-selftest: FAIL, no stuck bit case of ports 3, 8 and 9"; exit 1; }
	if $(call memory_test_runs,$(MEMORY_TEST_OUT)/selftest); then \
	  echo "memory-test-unit-selftest: FAIL, a case passed without a comparator"; exit 1; \
	fi
	while read -r wrapper name plusargs; do \
	  grep -q '^UNIT PASS' $(MEMORY_TEST_OUT)/selftest/$$name.log \
	    && { echo "memory-test-unit-selftest: FAIL, $$name passed without a comparator"; exit 1; }; \
	  grep -m 1 "^UNIT FAIL $$name: MBIST_STATUS read 0x00000002," $(MEMORY_TEST_OUT)/selftest/$$name.log \
	    || { echo "memory-test-unit-selftest: FAIL, $$name did not fail on MBIST_STATUS"; exit 1; }; \
	done < $(MEMORY_TEST_OUT)/selftest/cases.txt
	echo "memory-test-unit-selftest: PASS"

# four-state run after reset, and the same run from random start states
XPROP_RTL ?= rtl
XPROP_NETLIST ?= $(BUILD)/synth/htj2k_decoder.v
XPROP_OUT ?= $(BUILD)/xprop
XPROP_SEEDS ?= 1 2

# $(1) RTL folder, $(2) output folder
xprop_files = mkdir -p $(2) && { echo $(1)/htj2k_pkg.sv; ls $(1)/*.sv | grep -v '/htj2k_pkg\.sv$$'; \
  printf '%s\n' $(SIM_MODEL_LINES) tests/xprop/xprop_tb.sv; } > $(2)/files.f

xprop:
	$(call xprop_files,$(XPROP_RTL),$(XPROP_OUT))
	$(SIM_TIMEOUT) $(POPPY_SIM) -f $(XPROP_OUT)/files.f --top xprop_tb --seed 1 > $(XPROP_OUT)/four_state.log 2>&1 \
	  && grep -q '^XPROP PASS$$' $(XPROP_OUT)/four_state.log \
	  || { tail -n 30 $(XPROP_OUT)/four_state.log; echo "xprop: FAIL in $(XPROP_OUT)/four_state.log"; exit 1; }
	grep -E '^(checked|XPROP)' $(XPROP_OUT)/four_state.log
	for seed in $(XPROP_SEEDS); do \
	  $(SIM_TIMEOUT) $(POPPY_SIM) -f $(XPROP_OUT)/files.f --top xprop_tb --seed $$seed \
	    --two-state=random:$$seed --two-state-module htj2k_decoder > $(XPROP_OUT)/random_$$seed.log 2>&1 \
	    && grep -q '^XPROP PASS$$' $(XPROP_OUT)/random_$$seed.log \
	    || { tail -n 30 $(XPROP_OUT)/random_$$seed.log; echo "xprop: FAIL in $(XPROP_OUT)/random_$$seed.log"; exit 1; }; \
	  echo "random start $$seed: XPROP PASS"; \
	done

# the same four-state run on a flat netlist, where the cell models spread unknowns further than the RTL does
xprop-netlist:
	test -f "$(XPROP_NETLIST)" || { echo "xprop-netlist: FAIL, no netlist '$(XPROP_NETLIST)'"; exit 1; }
	mkdir -p $(XPROP_OUT)/netlist
	printf '%s\n' $(XPROP_NETLIST) $(SIM_MODEL_LINES) tests/xprop/xprop_tb.sv > $(XPROP_OUT)/netlist/files.f
	$(SIM_TIMEOUT) $(POPPY_SIM) -f $(XPROP_OUT)/netlist/files.f --top xprop_tb --seed 1 \
	  > $(XPROP_OUT)/netlist/four_state.log 2>&1 && grep -q '^XPROP PASS$$' $(XPROP_OUT)/netlist/four_state.log \
	  || { tail -n 30 $(XPROP_OUT)/netlist/four_state.log; echo "xprop-netlist: FAIL in $(XPROP_OUT)/netlist"; exit 1; }
	grep -E '^(checked|XPROP)' $(XPROP_OUT)/netlist/four_state.log

# each case: file, register without reset, output that must then be reported unknown
xprop-selftest:
	for case in "reg_port.sv state reg_ack" "segment_ingest.sv state s_axis_tready"; do \
	  set -- $$case; \
	  $(PYTHON) tests/xprop/drop_reset.py $(XPROP_RTL) $(XPROP_OUT)/selftest/$$2/rtl $$1 $$2 || exit 1; \
	  $(call xprop_files,$(XPROP_OUT)/selftest/$$2/rtl,$(XPROP_OUT)/selftest/$$2) || exit 1; \
	  if $(SIM_TIMEOUT) $(POPPY_SIM) -f $(XPROP_OUT)/selftest/$$2/files.f --top xprop_tb --seed 1 \
	    > $(XPROP_OUT)/selftest/$$2/four_state.log 2>&1; then \
	    echo "xprop-selftest: FAIL, the run passed without the reset of $$2"; exit 1; \
	  fi; \
	  grep -q "^XPROP FAIL.*: $$3 is x" $(XPROP_OUT)/selftest/$$2/four_state.log \
	    || { echo "xprop-selftest: FAIL, no unknown $$3 reported without the reset of $$2"; exit 1; }; \
	  grep -m 1 "$$3 is x" $(XPROP_OUT)/selftest/$$2/four_state.log; \
	done
	echo "xprop-selftest: PASS"

# scan shift through every chain of the stitched netlist, and capture against the netlist as stitched
# SCAN_NETLIST is named by the caller (make test: the placed netlist; make checks: the routed one), never guessed
# from what a build folder holds, since an earlier layout's netlist may still lie there
SCAN_NETLIST ?=
LAYOUT_DIR ?= $(BUILD)/layout
SCAN_REFERENCE ?= $(LAYOUT_DIR)/5_2_scan.v
SCAN_CHAIN_LIST ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_OUT ?= $(BUILD)/scan
SCAN_SEED ?= 1
CAPTURE_PATTERNS ?= 8
# flops that the capture comparison leaves out, for a reference that differs from the netlist by design
SCAN_LEFT_OUT ?=

# $(1) netlist, $(2) output folder
scan_files = mkdir -p $(2) && printf '%s\n' tests/scan/scan_tb.sv $(1) $(SIM_MODEL_LINES) > $(2)/files.f

# $(1) output folder, $(2) chain table
scan_run = $(SIM_TIMEOUT) $(POPPY_SIM) -f $(1)/files.f --top scan_tb --seed $(SCAN_SEED) +chains=$(2) \
  +seed=$(SCAN_SEED) > $(1)/shift.log 2>&1

# $(1) netlist, $(2) output folder
capture_files = mkdir -p $(2) && printf '%s\n' tests/scan/capture_tb.sv $(1) $(SIM_MODEL_LINES) > $(2)/capture.f

# $(1) output folder, $(2) chain table; the responses go to $(1)/responses.txt
capture_run = $(SIM_TIMEOUT) $(POPPY_SIM) -f $(1)/capture.f --top capture_tb --seed $(SCAN_SEED) +chains=$(2) \
  +seed=$(SCAN_SEED) +patterns=$(CAPTURE_PATTERNS) +responses=$(1)/responses.txt > $(1)/capture.log 2>&1 \
  && grep -q '^CAPTURE DONE' $(1)/capture.log \
  || { tail -n 30 $(1)/capture.log; echo "capture: FAIL in $(1)/capture.log"; exit 1; }

scan-shift:
	test -n "$(SCAN_NETLIST)" || { echo "scan-shift: FAIL, no netlist named (SCAN_NETLIST)"; exit 1; }
	test -f "$(SCAN_NETLIST)" || { echo "scan-shift: FAIL, no stitched netlist '$(SCAN_NETLIST)'"; exit 1; }
	test -f "$(SCAN_REFERENCE)" || { echo "scan-shift: FAIL, no capture reference '$(SCAN_REFERENCE)'"; exit 1; }
	if [ "$$(realpath $(SCAN_NETLIST))" = "$$(realpath $(SCAN_REFERENCE))" ]; then \
	  echo "scan-shift: FAIL, $(SCAN_NETLIST) would be its own capture reference"; exit 1; \
	fi
	echo "scan-shift: $(SCAN_NETLIST)"
	mkdir -p $(SCAN_OUT)
	$(PYTHON) tests/scan/chains.py $(SCAN_NETLIST) $(SIM_PIN_MODELS) $(SCAN_CHAIN_LIST) $(SCAN_OUT)/chains.txt
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_OUT))
	$(call scan_run,$(SCAN_OUT),$(SCAN_OUT)/chains.txt) && grep -q '^SCAN PASS' $(SCAN_OUT)/shift.log \
	  || { tail -n 30 $(SCAN_OUT)/shift.log; echo "scan-shift: FAIL in $(SCAN_OUT)/shift.log"; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_OUT)/shift.log
	echo "scan-shift: capture reference $(SCAN_REFERENCE)"
	mkdir -p $(SCAN_OUT)/reference
	$(PYTHON) tests/scan/chains.py $(SCAN_REFERENCE) $(SIM_PIN_MODELS) $(SCAN_CHAIN_LIST) $(SCAN_OUT)/reference/chains.txt \
	  > $(SCAN_OUT)/reference/trace.log || { cat $(SCAN_OUT)/reference/trace.log; exit 1; }
	$(call capture_files,$(SCAN_REFERENCE),$(SCAN_OUT)/reference)
	$(call capture_run,$(SCAN_OUT)/reference,$(SCAN_OUT)/reference/chains.txt)
	$(call capture_files,$(SCAN_NETLIST),$(SCAN_OUT))
	$(call capture_run,$(SCAN_OUT),$(SCAN_OUT)/chains.txt)
	grep '^CAPTURE' $(SCAN_OUT)/capture.log
	$(PYTHON) tests/scan/compare_responses.py $(SCAN_OUT)/reference/responses.txt $(SCAN_OUT)/responses.txt \
	  $(SCAN_CHAIN_LIST) $(SCAN_LEFT_OUT)

# copies of the netlist with one flop off scan enable, a flop bypassed, the largest bank's gate shut, and every gate
# on test_mode as the test enable
scan-selftest:
	$(PYTHON) tests/scan/compare_responses.py tests/cases/scan/reference.txt tests/cases/scan/known.txt none
	if $(PYTHON) tests/scan/compare_responses.py tests/cases/scan/reference.txt tests/cases/scan/known.txt none \
	  tests/cases/scan/left_out_unknown.txt; then \
	  echo "scan-selftest: FAIL, the response comparison left out a flop that no chain holds"; exit 1; \
	fi
	for case in flipped unknown malformed; do \
	  if $(PYTHON) tests/scan/compare_responses.py tests/cases/scan/reference.txt tests/cases/scan/$$case.txt none; then \
	    echo "scan-selftest: FAIL, the response comparison passed $$case.txt"; exit 1; \
	  fi; \
	done
	test -n "$(SCAN_NETLIST)" || { echo "scan-selftest: FAIL, no netlist named (SCAN_NETLIST)"; exit 1; }
	test -f "$(SCAN_NETLIST)" || { echo "scan-selftest: FAIL, no stitched netlist '$(SCAN_NETLIST)'"; exit 1; }
	mkdir -p $(SCAN_OUT)/selftest
	$(PYTHON) tests/scan/chains.py $(SCAN_NETLIST) $(SIM_PIN_MODELS) $(SCAN_CHAIN_LIST) $(SCAN_OUT)/selftest/chains.txt
	for mode in enable bypass; do \
	  $(PYTHON) tests/scan/break_netlist.py $$mode $(SCAN_NETLIST) $(SIM_PIN_MODELS) $(SCAN_OUT)/selftest/$$mode.v \
	    || exit 1; \
	  $(call scan_files,$(SCAN_OUT)/selftest/$$mode.v,$(SCAN_OUT)/selftest/$$mode) || exit 1; \
	  if $(call scan_run,$(SCAN_OUT)/selftest/$$mode,$(SCAN_OUT)/selftest/chains.txt); then \
	    echo "scan-selftest: FAIL, the shift passed on the $$mode fault"; exit 1; \
	  fi; \
	  grep -q 'SCAN FAIL: [0-9]* wrong bits' $(SCAN_OUT)/selftest/$$mode/shift.log \
	    || { echo "scan-selftest: FAIL, the $$mode fault did not end in wrong bits"; exit 1; }; \
	  grep -m 2 '^SCAN FAIL' $(SCAN_OUT)/selftest/$$mode/shift.log; \
	done
	if test -f $(SCAN_CHAIN_LIST); then \
	  if $(PYTHON) tests/scan/chains.py $(SCAN_OUT)/selftest/bypass.v $(SIM_PIN_MODELS) $(SCAN_CHAIN_LIST) \
	    $(SCAN_OUT)/selftest/bypass_chains.txt; then \
	    echo "scan-selftest: FAIL, the bypassed flop agrees with the chain list"; exit 1; \
	  fi; \
	else \
	  echo "scan-selftest: no chain list, so the bypass was checked by the shift alone"; \
	fi
	$(call capture_files,$(SCAN_NETLIST),$(SCAN_OUT)/selftest/capture)
	$(call capture_run,$(SCAN_OUT)/selftest/capture,$(SCAN_OUT)/selftest/chains.txt)
	for mode in gate_off test_mode; do \
	  $(PYTHON) tests/scan/break_netlist.py $$mode $(SCAN_NETLIST) $(SIM_PIN_MODELS) $(SCAN_OUT)/selftest/$$mode.v \
	    || exit 1; \
	  $(call capture_files,$(SCAN_OUT)/selftest/$$mode.v,$(SCAN_OUT)/selftest/$$mode) || exit 1; \
	  $(call capture_run,$(SCAN_OUT)/selftest/$$mode,$(SCAN_OUT)/selftest/chains.txt); \
	  if $(PYTHON) tests/scan/compare_responses.py $(SCAN_OUT)/selftest/capture/responses.txt \
	    $(SCAN_OUT)/selftest/$$mode/responses.txt $(SCAN_CHAIN_LIST) > $(SCAN_OUT)/selftest/$$mode/compare.log; then \
	    echo "scan-selftest: FAIL, the capture passed on the $$mode fault"; exit 1; \
	  fi; \
	  grep -q 'CAPTURE FAIL: [0-9]* of [0-9]* bits differ' $(SCAN_OUT)/selftest/$$mode/compare.log \
	    || { cat $(SCAN_OUT)/selftest/$$mode/compare.log; echo "scan-selftest: FAIL, the $$mode fault did not end in differing bits"; exit 1; }; \
	  grep -m 2 '^CAPTURE FAIL' $(SCAN_OUT)/selftest/$$mode/compare.log; \
	  grep '^CAPTURE FAIL: [0-9]* of' $(SCAN_OUT)/selftest/$$mode/compare.log; \
	done
	if $(PYTHON) tests/scan/chains.py $(SCAN_OUT)/selftest/test_mode.v $(SIM_PIN_MODELS) $(SCAN_CHAIN_LIST) \
	  $(SCAN_OUT)/selftest/test_mode_chains.txt > $(SCAN_OUT)/selftest/test_mode/trace.log; then \
	  echo "scan-selftest: FAIL, the trace passed clock gates on test_mode"; exit 1; \
	fi
	grep -m 2 'SCAN FAIL: clock gate .*test enable' $(SCAN_OUT)/selftest/test_mode/trace.log \
	  || { echo "scan-selftest: FAIL, the trace did not report a test enable off scan_en"; exit 1; }
	echo "scan-selftest: PASS"

# idle activity of the routed netlist for power: both clocks, resets released, one tile set committed, no codestream
# the VCD holds the idle window alone, from a random start state as sign-off's workload run has
POWER_LAYOUT ?= $(BUILD)/layout
POWER_DIR ?= $(BUILD)/power
POWER_SEED ?= 1
# clk period of the grade that is measured; the Makefile sets it and the folder from GRADE
POWER_PERIOD_NS ?= 7.692

$(POWER_DIR)/idle/idle.vcd: $(POWER_LAYOUT)/final.v tests/power/idle_tb.sv
	mkdir -p $(POWER_DIR)/idle
	printf '%s\n' tests/power/idle_tb.sv $(POWER_LAYOUT)/final.v $(SIM_MODEL_LINES) > $(POWER_DIR)/idle/files.f
	$(SIM_TIMEOUT) $(POPPY_SIM) -f $(POWER_DIR)/idle/files.f --top idle_tb --seed $(POWER_SEED) \
	  --two-state=random:$(POWER_SEED) --two-state-module htj2k_decoder +period_ns=$(POWER_PERIOD_NS) +vcd=$@.partial > $(POWER_DIR)/idle/sim.log 2>&1 \
	  && grep -q '^IDLE PASS$$' $(POWER_DIR)/idle/sim.log \
	  || { tail -n 20 $(POWER_DIR)/idle/sim.log; echo "power-activity: FAIL in $(POWER_DIR)/idle/sim.log"; exit 1; }
	mv $@.partial $@
	grep '^window' $(POWER_DIR)/idle/sim.log

power-activity: $(POWER_DIR)/idle/idle.vcd

# activity of the routed netlist during a memory test without a mask: one background of phase A, in which every
# single-port macro is accessed each cycle, from the same random start state as the idle run
$(POWER_DIR)/memory_test/memory_test.vcd: $(POWER_LAYOUT)/final.v tests/power/memory_test_tb.sv
	mkdir -p $(POWER_DIR)/memory_test
	printf '%s\n' tests/power/memory_test_tb.sv $(POWER_LAYOUT)/final.v $(SIM_MODEL_LINES) > $(POWER_DIR)/memory_test/files.f
	$(SIM_TIMEOUT) $(POPPY_SIM) -f $(POWER_DIR)/memory_test/files.f --top memory_test_tb --seed $(POWER_SEED) \
	  --two-state=random:$(POWER_SEED) --two-state-module htj2k_decoder +period_ns=$(POWER_PERIOD_NS) +vcd=$@.partial \
	  > $(POWER_DIR)/memory_test/sim.log 2>&1 && grep -q '^MEMORY TEST PASS$$' $(POWER_DIR)/memory_test/sim.log \
	  || { tail -n 20 $(POWER_DIR)/memory_test/sim.log; echo "power-activity-memory-test: FAIL in $(POWER_DIR)/memory_test/sim.log"; exit 1; }
	mv $@.partial $@
	grep -E '^(window|running)' $(POWER_DIR)/memory_test/sim.log

power-activity-memory-test: $(POWER_DIR)/memory_test/memory_test.vcd
