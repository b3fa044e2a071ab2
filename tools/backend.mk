# layout stages after placement under laypnr, included by the Makefile after tools/flow.mk

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c
TOP ?= htj2k_decoder
BUILD ?= build
PYTHON ?= /usr/bin/python3
PYTHON_EXE ?= /opt/eda/bin/python
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# pinned, so that runs repeat exactly
BACKEND_THREADS := 8

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# a macro's view from the flow platform, which sign-off reads, else from the kit; $(1) master, $(2) lef or gds
macro_file = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1).$(2) $(KIT)/sg13g2_sram/$(2)/$(1).$(2)))
CELL_DIR ?= $(BUILD)/cells
LAYOUT_DIR ?= $(BUILD)/layout
SDC ?= constraints/$(TOP).sdc
VIEWS_DIR ?= $(BUILD)/views
COMPARE_DIR ?= $(BUILD)/views_compare
SRAM_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# settings that laypnr alone takes: a bound on skew, or its tree builder spends skew on timing, and a time limit
# on detailed routing, so that a route that does not converge ends with its violations
CTS_TOOL_ARGS ?= -max_skew 0.15
DROUTE_TOOL_ARGS ?= -droute_time_limit 5400
REPAIR_TOOL_ARGS ?=

# route in detail even from a global route with missed timing (an early, dirty layout)
ROUTE_FORCE ?= 0
ROUTE_WNS_LIMIT ?= -0.1
ECO_ROUNDS ?= 2

# settings of every stage, then of each
BACKEND_SETTINGS := FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_RESULTS=$(LAYOUT_DIR) FLOW_CELLS=$(CELL_DIR) FLOW_SDC=$(SDC) FLOW_THREADS=$(BACKEND_THREADS) \
  PYTHON=$(PYTHON)
CTS_SETTINGS := FLOW_CTS_ARGS='$(CTS_TOOL_ARGS)' FLOW_REPAIR_ARGS='$(REPAIR_TOOL_ARGS)'
ROUTE_SETTINGS := FLOW_DROUTE_ARGS='$(DROUTE_TOOL_ARGS)' FLOW_REPAIR_ARGS='$(REPAIR_TOOL_ARGS)' \
  FLOW_ROUTE_FORCE=$(ROUTE_FORCE) FLOW_ROUTE_WNS_LIMIT=$(ROUTE_WNS_LIMIT) FLOW_OUTLINE=$(OUTLINE_SETTINGS)
ECO_SETTINGS := FLOW_DROUTE_ARGS='$(DROUTE_TOOL_ARGS)' FLOW_REPAIR_ARGS='$(REPAIR_TOOL_ARGS)' FLOW_ECO_ROUNDS=$(ECO_ROUNDS)
VIEWS_SETTINGS := FLOW_VIEWS=$(VIEWS_DIR)
COMPARE_SETTINGS := $(VIEWS_SETTINGS) FLOW_COMPARE_DIR=$(COMPARE_DIR)
BACKEND_LAYPNR := laypnr -threads $(BACKEND_THREADS) -no_splash -exit
# the filtered Liberty files that the cell list writes, named, so that a clean checkout hashes the same list in
# every make call
CELL_LIBS := $(foreach corner,fast_1p32V_m40C slow_1p08V_125C typ_1p20V_25C,$(CELL_DIR)/sg13g2_stdcell_$(corner).lib)
$(CELL_LIBS): $(CELL_DIR)/approved.txt
	test -f $@

BACKEND_COMMON := flow/setup.tcl flow/backend.tcl tools/layout_settings.tcl $(SDC) $(CELL_DIR)/approved.txt $(CELL_DIR)/dont_use.txt \
  $(CELL_LIBS)

# $(1) script, $(2) log name, $(3) settings of the stage
backend_stage = $(BACKEND_SETTINGS) $(3) $(BACKEND_LAYPNR) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
  || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }

# A stage runs again when the content of its inputs or settings changes, not their dates. Its NAME.inputs file
# holds their hash and is rewritten only when that differs. $(1) stage, $(2) input files, $(3) settings of the stage
define content_inputs
$(LAYOUT_DIR)/$(1).inputs: $(2) backend-force
	mkdir -p $(LAYOUT_DIR)
	{ sha256sum $(2); echo "$(BACKEND_SETTINGS) $(3)"; } | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_inputs,6_cts,$(LAYOUT_DIR)/5_place.odb flow/cts.tcl flow/sram_hold.py $(BACKEND_COMMON),$(CTS_SETTINGS)))
$(eval $(call content_inputs,7_route,$(LAYOUT_DIR)/6_cts.odb flow/route.tcl $(OUTLINE_SETTINGS) $(BACKEND_COMMON),$(ROUTE_SETTINGS)))
$(eval $(call content_inputs,8_eco,$(LAYOUT_DIR)/7_route.odb flow/eco.tcl $(BACKEND_COMMON),$(ECO_SETTINGS)))
$(eval $(call content_inputs,9_final,$(LAYOUT_DIR)/8_eco.odb flow/finish.tcl $(BACKEND_COMMON)))
$(eval $(call content_inputs,views,$(LAYOUT_DIR)/9_final.odb flow/finish.tcl $(BACKEND_COMMON),$(VIEWS_SETTINGS)))
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(call macro_file,$(master),lef))
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(call macro_file,$(master),gds))
$(eval $(call content_inputs,final_gds,$(LAYOUT_DIR)/final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)))

.PHONY: backend-force cts route eco finish views gds backend backend-cells backend-summary views-compare \
  cts-again route-again eco-again finish-again views-again

# clock tree with the sram branch, and repair at both corners
$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.inputs
	$(call backend_stage,flow/cts.tcl,6_cts,$(CTS_SETTINGS))
	sed -n '/^sram offset/p;/^after/,+2p;/^corner/,/^Clock/p' $(LAYOUT_DIR)/6_cts_report.txt | grep -v '^    '

# global and detailed route
$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.inputs
	$(call backend_stage,flow/route.tcl,7_route,$(ROUTE_SETTINGS))
	grep -E '^(route|global|detailed)|^  (slow|fast)' $(LAYOUT_DIR)/7_route_report.txt

# timing ECO on the routed design
$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/8_eco.inputs
	$(call backend_stage,flow/eco.tcl,8_eco,$(ECO_SETTINGS))
	grep -E '^(eco|routed)|^  (slow|fast)' $(LAYOUT_DIR)/8_eco_report.txt

# final layout and its parasitics
$(LAYOUT_DIR)/9_final.odb: $(LAYOUT_DIR)/9_final.inputs
	$(call backend_stage,flow/finish.tcl,9_final,FLOW_FINISH_STEP=final)
	grep -A2 '^final' $(LAYOUT_DIR)/9_final_report.txt

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final_slow.spef \
  $(LAYOUT_DIR)/final_fast.spef: $(LAYOUT_DIR)/9_final.odb

# views written from the routed database: abstract and netlists, then one session for each timing view and mode
$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_DIR)/views.inputs
	mkdir -p $(VIEWS_DIR)
	$(call views_steps)

define views_steps
$(call backend_stage,flow/finish.tcl,views_abstract,$(VIEWS_SETTINGS) FLOW_FINISH_STEP=abstract)
	for corner in slow typ fast; do
	  $(call backend_stage,flow/finish.tcl,views_$$corner,$(VIEWS_SETTINGS) FLOW_FINISH_STEP=liberty FLOW_FINISH_CORNER=$$corner)
	  grep '^finish:' $(LAYOUT_DIR)/views_$$corner.log
	done
	for mode in func shift capture; do
	  $(call backend_stage,flow/finish.tcl,views_$$mode,$(VIEWS_SETTINGS) FLOW_FINISH_STEP=sdc FLOW_FINISH_MODE=$$mode)
	  grep '^finish:' $(LAYOUT_DIR)/views_$$mode.log
	done
endef

# copies of the layout, its parasitics and its cell report
$(VIEWS_DIR)/$(TOP).odb: $(LAYOUT_DIR)/9_final.odb
$(VIEWS_DIR)/$(TOP).def: $(LAYOUT_DIR)/final.def
$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
$(VIEWS_DIR)/$(TOP)_typ.spef: $(LAYOUT_DIR)/final.spef
$(VIEWS_DIR)/$(TOP)_slow.spef: $(LAYOUT_DIR)/final_slow.spef
$(VIEWS_DIR)/$(TOP)_fast.spef: $(LAYOUT_DIR)/final_fast.spef
$(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).def $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)_typ.spef \
  $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef:
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# merged GDS
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final_gds.inputs
	$(PYTHON_EXE) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  --map $(PLATFORM)/sg13g2.map $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@ > $(LAYOUT_DIR)/final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final_gds.log; exit 1; }
	tail -1 $(LAYOUT_DIR)/final_gds.log

cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/8_eco.odb
finish: $(LAYOUT_DIR)/9_final.odb
gds: $(LAYOUT_DIR)/final.gds
views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).def $(VIEWS_DIR)/$(TOP).gds \
  $(VIEWS_DIR)/$(TOP)_typ.spef $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef backend-cells
	cp $(LAYOUT_DIR)/final_cells.txt $(VIEWS_DIR)/$(TOP)_cells.txt
backend: views

# one stage again, whatever its inputs
cts-again:
	$(call backend_stage,flow/cts.tcl,6_cts,$(CTS_SETTINGS))
route-again:
	$(call backend_stage,flow/route.tcl,7_route,$(ROUTE_SETTINGS))
eco-again:
	$(call backend_stage,flow/eco.tcl,8_eco,$(ECO_SETTINGS))
finish-again:
	$(call backend_stage,flow/finish.tcl,9_final,FLOW_FINISH_STEP=final)
views-again:
	mkdir -p $(VIEWS_DIR)
	$(call views_steps)

# cell list of the routed netlist and layout, with the cells that each stage inserted counted by the names it gives
CELL_GROUPS := --group 'clock tree=clkbuf_*,register_clock_delay_*,sram_clock_root_*' --group 'hold buffers=hold[0-9]*' \
  --group 'repair buffers=rebuffer[0-9]*,fanout[0-9]*,load_slew[0-9]*,max_cap[0-9]*,split[0-9]*,wire[0-9]*' \
  --group 'repair, remapped gates=remap[0-9]*' --group 'port buffers=input[0-9]*,output[0-9]*' \
  --group 'antenna diodes=port_diode_*,ANTENNA_*' --group 'scan output buffers=scan_out_buffer_*' \
  --group 'fill stage=FILLER*'
backend-cells: $(LAYOUT_DIR)/9_final.odb
	$(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*' $(CELL_GROUPS) \
	  --report $(LAYOUT_DIR)/final_cells.txt $(LAYOUT_DIR)/final.v
	$(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*' $(CELL_GROUPS) \
	  --report $(LAYOUT_DIR)/final_def_cells.txt $(LAYOUT_DIR)/final.def

# stage figures
backend-summary:
	for report in 6_cts 7_route 8_eco 9_final; do
	  [ -f $(LAYOUT_DIR)/$${report}_report.txt ] || continue
	  echo "== $$report"
	  grep -E '^(sram offset|after|route|global|detailed|eco|routed|final)|^  (slow|fast)|Design area' \
	    $(LAYOUT_DIR)/$${report}_report.txt
	done

# port timing of each Liberty view against the routed block, each corner and side in a session of its own
views-compare: views
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) flow/views_compare.py prepare --liberty $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib \
	  --sdc $(VIEWS_DIR)/$(TOP)_func.sdc --cell $(TOP) --out $(COMPARE_DIR)
	for corner in slow typ fast; do
	  for side in block model; do
	    $(call backend_stage,flow/views_compare.tcl,compare_$${side}_$$corner,$(COMPARE_SETTINGS) \
	      FLOW_COMPARE_SIDE=$$side FLOW_COMPARE_CORNER=$$corner)
	  done
	done
	$(PYTHON) flow/views_compare.py report --dir $(COMPARE_DIR) | tee $(COMPARE_DIR)/report.txt

# cells and nets of one stage database for the buffer report, and the repair messages of the layout logs
BUFFER_DUMP := laypnr -threads 4 -no_splash -exit flow/buffer_dump.tcl
REPAIR_MESSAGES := tools/repair_messages.txt
