# synthesis by gatesyn, layout stages under laypnr, equivalence by eqcheck, checks by the project's scripts
# included by the Makefile, which sets TOP, BUILD and PYTHON and runs each recipe in one shell

TOP ?= htj2k_decoder
BUILD ?= build
PYTHON ?= /usr/bin/python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# one thread count for every run, so that runs repeat exactly
FLOW_THREADS := 4

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR := $(BUILD)/cells
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR ?= $(BUILD)/layout
EQUIV_DIR ?= $(BUILD)/equiv
# the sources in design.json's order, as sign-off reads them
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(TOP).sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(LAYOUT_DIR)/5_place.def
PIN_ORDER ?= $(LAYOUT_DIR)/$(TOP)_pins.csv
# the block's pin contract, which pin placement reads
PIN_CONTRACT ?= views/$(TOP)_pins.csv
# outline, macro spacing, keep-outs, channels and density of the layout
OUTLINE_SETTINGS ?= flow/outline_base.tcl
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# a macro's view from the flow platform where it has one, as sign-off reads it, else from the kit
macro_lib = $(firstword $(wildcard $(PLATFORM)/lib/$(1)_$(2).lib) $(KIT)/sg13g2_sram/lib/$(1)_$(2).lib)
SLOW_LIBS := $(CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(call macro_lib,$(master),slow_1p08V_125C))
CHECK_CELLS := $(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*'

# A stage runs again when the content of its inputs or settings changes, not their dates. Its .inputs file holds
# their hash and is rewritten only when that differs. $(1) hash file, $(2) input files, $(3) settings of the stage
define stage_inputs
$(1): $(2) stage-force
	mkdir -p $$(dir $$@)
	{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: stage-force
stage-force:

# approved cell list, from the flow platform's standard-cell Liberty of each corner
CELL_CORNERS := fast_1p32V_m40C slow_1p08V_125C typ_1p20V_25C
CELL_SOURCES := $(foreach corner,$(CELL_CORNERS),$(PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)
FILTERED_LIBS := $(foreach corner,$(CELL_CORNERS),$(CELL_DIR)/sg13g2_stdcell_$(corner).lib)
$(eval $(call stage_inputs,$(CELL_DIR)/cells.inputs,flow/cell_list.py $(CELL_SOURCES),$(PYTHON)))
$(CELL_DIR)/approved.txt: $(CELL_DIR)/cells.inputs
	$(PYTHON) flow/cell_list.py --liberty $(PLATFORM)/lib --out $(CELL_DIR)

cells: $(CELL_DIR)/approved.txt

# the cell check passes an approved netlist and must refuse one with removed cells (exit 1)
cells-selftest: $(CELL_DIR)/approved.txt
	$(CHECK_CELLS) tests/cases/cell_list/on_list.v
	status=0
	$(CHECK_CELLS) tests/cases/cell_list/off_list.v || status=$$?
	if [ $$status -ne 1 ]; then echo "check_cells did not refuse off_list.v (exit $$status)"; exit 1; fi
	echo "check_cells refused off_list.v as expected"

# synthesis
$(eval $(call stage_inputs,$(SYNTH_DIR)/synth.inputs,$(RTL_FILES) design.json $(SDC) tools/synth.tcl \
  $(CELL_DIR)/approved.txt $(FILTERED_LIBS),SYNTH_THREADS=$(FLOW_THREADS)))
$(NETLIST): $(SYNTH_DIR)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(CELL_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area|worst slack' $(SYNTH_DIR)/synth.log
	$(CHECK_CELLS) --report $(SYNTH_DIR)/cell_count.txt $(NETLIST)

synth: $(NETLIST)

# layout stages, each from the database of the one before
LAYPNR := laypnr -threads $(FLOW_THREADS) -no_splash -exit
LAYOUT_ENV := FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_RESULTS=$(LAYOUT_DIR) FLOW_CELLS=$(CELL_DIR) FLOW_SDC=$(SDC) FLOW_NETLIST=$(NETLIST) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_PIN_ORDER=$(PIN_ORDER) FLOW_PIN_CONTRACT=$(PIN_CONTRACT) FLOW_OUTLINE=$(OUTLINE_SETTINGS)
LAYOUT_COMMON := flow/setup.tcl tools/layout_settings.tcl $(SDC) $(CELL_DIR)/approved.txt $(OUTLINE_SETTINGS)
# $(1) script, $(2) log name, $(3) further settings
run_stage = mkdir -p $(LAYOUT_DIR) && $(LAYOUT_ENV) $(3) $(LAYPNR) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
  || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }

$(eval $(call stage_inputs,$(LAYOUT_DIR)/1_floorplan.inputs,$(NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV)))
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
	grep '^floorplan:' $(LAYOUT_DIR)/1_floorplan.log

$(eval $(call stage_inputs,$(LAYOUT_DIR)/2_pins.inputs,$(LAYOUT_DIR)/1_floorplan.odb flow/pins.tcl $(PIN_CONTRACT) $(LAYOUT_COMMON),$(LAYOUT_ENV)))
$(LAYOUT_DIR)/2_pins.odb: $(LAYOUT_DIR)/2_pins.inputs
	mkdir -p $(dir $(PIN_ORDER))
	$(call run_stage,flow/pins.tcl,2_pins)
	grep '^pins:' $(LAYOUT_DIR)/2_pins.log

# pin placement must refuse a contract with one pin missing and one off the track grid
PINS_SELFTEST := $(BUILD)/pins_selftest
pins-selftest: $(LAYOUT_DIR)/1_floorplan.odb
	rm -rf $(PINS_SELFTEST)
	mkdir -p $(PINS_SELFTEST)
	cp $(LAYOUT_DIR)/1_floorplan.odb $(PINS_SELFTEST)/
	sed -f tests/cases/pins/missing_and_off_grid.sed $(PIN_CONTRACT) > $(PINS_SELFTEST)/contract.csv
	cmp -s $(PIN_CONTRACT) $(PINS_SELFTEST)/contract.csv && { echo "missing_and_off_grid.sed changed nothing"; exit 1; }
	status=0
	$(LAYOUT_ENV) FLOW_RESULTS=$(PINS_SELFTEST) FLOW_PIN_ORDER=$(PINS_SELFTEST)/pins.csv \
	  FLOW_PIN_CONTRACT=$(PINS_SELFTEST)/contract.csv $(LAYPNR) flow/pins.tcl > $(PINS_SELFTEST)/pins.log 2>&1 || status=$$?
	grep '^pins:' $(PINS_SELFTEST)/pins.log || true
	if [ $$status -eq 0 ] || ! grep -q 'FAULT port test_mode has no row' $(PINS_SELFTEST)/pins.log \
	  || ! grep -q 'FAULT line .*: clk at 1981.000 um is off the Metal2 track grid' $(PINS_SELFTEST)/pins.log \
	  || [ -f $(PINS_SELFTEST)/2_pins.odb ]; then
	  echo "pins-selftest: FAIL, pin placement did not refuse the contract"; exit 1
	fi
	echo "pins-selftest: PASS"

$(eval $(call stage_inputs,$(LAYOUT_DIR)/3_scan.inputs,$(LAYOUT_DIR)/2_pins.odb flow/scan.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV) FLOW_SCAN_STEP=swap))
$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.inputs
	$(call run_stage,flow/scan.tcl,3_scan,FLOW_SCAN_STEP=swap)
	grep '^scan:' $(LAYOUT_DIR)/3_scan.log

$(eval $(call stage_inputs,$(LAYOUT_DIR)/4_pdn.inputs,$(LAYOUT_DIR)/3_scan.odb flow/pdn.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV)))
$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/4_pdn.inputs
	$(call run_stage,flow/pdn.tcl,4_pdn)

$(eval $(call stage_inputs,$(LAYOUT_DIR)/5_1_global.inputs,$(LAYOUT_DIR)/4_pdn.odb flow/place.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV) FLOW_PLACE_STEP=global))
$(LAYOUT_DIR)/5_1_global.odb: $(LAYOUT_DIR)/5_1_global.inputs
	$(call run_stage,flow/place.tcl,5_1_global,FLOW_PLACE_STEP=global)

$(eval $(call stage_inputs,$(LAYOUT_DIR)/5_2_scan.inputs,$(LAYOUT_DIR)/5_1_global.odb flow/scan.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV) FLOW_SCAN_STEP=stitch))
$(LAYOUT_DIR)/5_2_scan.odb: $(LAYOUT_DIR)/5_2_scan.inputs
	$(call run_stage,flow/scan.tcl,5_2_scan,FLOW_SCAN_STEP=stitch)
	grep '^scan:' $(LAYOUT_DIR)/5_2_scan.log

$(eval $(call stage_inputs,$(LAYOUT_DIR)/5_place.inputs,$(LAYOUT_DIR)/5_2_scan.odb flow/place.tcl flow/spares.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV) FLOW_PLACE_STEP=final))
$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.inputs
	$(call run_stage,flow/place.tcl,5_place,FLOW_PLACE_STEP=final)
	grep -E '^(worst slack|tns|Design area)' $(LAYOUT_DIR)/5_place.log
	$(CHECK_CELLS) --report $(LAYOUT_DIR)/5_place_cells.txt $(PLACED_DEF)

floorplan: $(LAYOUT_DIR)/4_pdn.odb

place: $(LAYOUT_DIR)/5_place.odb

# floorplan and scan targets on the placed design; a turned macro, a drifted utilization and missing channels
# must be refused
floorplan-check: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_ENV) CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(PLACED_DEF) \
	  openroad -no_splash -exit flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1 \
	  || { grep check_floorplan $(LAYOUT_DIR)/check_floorplan.log; tail -5 $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	grep check_floorplan $(LAYOUT_DIR)/check_floorplan.log

# each case alters the floorplan or the placed DEF and names the fault that the check must report; the cases of
# tests/cases/floorplan serve every outline, those of its folder named after the outline only that outline
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.sed tests/cases/floorplan/$(OUTLINE)/*.sed)
floorplan-selftest: $(LAYOUT_DIR)/5_place.odb
	mkdir -p $(LAYOUT_DIR)/floorplan_selftest
	for case in $(FLOORPLAN_CASES); do
	  name=$$(basename $$case .sed)
	  expected=$$(sed -n 's/^# expect: //p' $$case)
	  input=$$(sed -n 's/^# input: //p' $$case)
	  case $$input in floorplan) source=$(LAYOUT_DIR)/1_floorplan.def;; placed) source=$(PLACED_DEF);;
	    *) echo "$$case names no input (floorplan or placed)"; exit 1;; esac
	  if [ -z "$$expected" ]; then echo "$$case names no expected fault"; exit 1; fi
	  altered=$(LAYOUT_DIR)/floorplan_selftest/$$name.def
	  sed -f $$case $$source > $$altered
	  cmp -s $$source $$altered && { echo "$$case changed nothing"; exit 1; }
	  floorplan_def=$(LAYOUT_DIR)/1_floorplan.def
	  placed_def=$(PLACED_DEF)
	  if [ $$input = floorplan ]; then floorplan_def=$$altered; else placed_def=$$altered; fi
	  status=0
	  $(LAYOUT_ENV) CHECK_FLOORPLAN_DEF=$$floorplan_def CHECK_PLACED_DEF=$$placed_def \
	    openroad -no_splash -exit flow/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_selftest/$$name.log 2>&1 || status=$$?
	  rm $$altered
	  if [ $$status -eq 0 ] || ! grep -F -- "FAULT $$expected" $(LAYOUT_DIR)/floorplan_selftest/$$name.log; then
	    grep check_floorplan $(LAYOUT_DIR)/floorplan_selftest/$$name.log | tail -5
	    echo "check_floorplan did not refuse $$case with '$$expected' (exit $$status)"; exit 1
	  fi
	done
	echo "check_floorplan refused every case of $(FLOORPLAN_CASES)"

# equivalence of the placed, stitched netlist with the RTL, scan held off
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
equiv: $(LAYOUT_DIR)/5_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/lib
	cp $(SLOW_LIBS) $(EQUIV_DIR)/lib/
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/hints
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	# an x that the reference holds (a read past an array's end) may take any value in the netlist
	golden_x=free
	if grep -q '^x ' $(EQUIV_DIR)/ref/findings.txt; then golden_x=dont_care; fi
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*\[8:0\]\s*scan_out\s*;/wire [8:0] scan_out;/' \
	  $(LAYOUT_DIR)/5_place.v > $(EQUIV_DIR)/net/$(TOP).v
	grep -q 'wire \[8:0\] scan_out;' $(EQUIV_DIR)/net/$(TOP).v || { echo "scan_out not taken off the netlist"; exit 1; }
	{ echo "input_paths:"
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
	  echo "  - ['net/$(TOP).v', 'ref/ref.v.boxes']"
	  echo "verilog_design1_top: '$(TOP)'"
	  echo "verilog_design2_top: '$(TOP)'"
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'lib/$(notdir $(lib))'))]"
	  echo "mode: replace"
	  echo "golden_x: $$golden_x"
	  echo "coarse_cells: true"
	  echo "clock: ['clk', 'reg_clk']"
	  echo "control_rule: off"
	  echo "constants: {scan_en: 0, test_mode: 0}"
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"
	  echo "reset_cycles: 4"
	  echo "hints: ['hints']"
	  sed -n 's/^# the job needs //p' $(EQUIV_DIR)/hints/hints.lec
	  echo "threads: $(FLOW_THREADS)"
	  echo "budget_wall_s: 3600"
	  echo "report_json: 'report.json'"
	  echo "log_file: 'eqcheck.log'"
	} > $(EQUIV_DIR)/job.yaml
	equiv_dir=$$(realpath $(EQUIV_DIR))
	cd $$equiv_dir
	eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 run.log

comma := ,

# pictures of the placed design for the run records
picture: $(LAYOUT_DIR)/5_place.odb
	mkdir -p runs
	$(LAYOUT_ENV) FLOW_PICTURE_DEF=$(PLACED_DEF) FLOW_PICTURE=runs/$(TOP) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
