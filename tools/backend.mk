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
VIEWS_DIR := $(LAYOUT_DIR)/views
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
BACKEND_SETTINGS := FLOW_RESULTS=$(LAYOUT_DIR) FLOW_CELLS=$(CELL_DIR) FLOW_SDC=$(SDC) FLOW_THREADS=$(BACKEND_THREADS) \
  FLOW_VIEWS=$(VIEWS_DIR) PYTHON=$(PYTHON)
CTS_SETTINGS := FLOW_CTS_ARGS='$(CTS_TOOL_ARGS)' FLOW_REPAIR_ARGS='$(REPAIR_TOOL_ARGS)'
ROUTE_SETTINGS := FLOW_DROUTE_ARGS='$(DROUTE_TOOL_ARGS)' FLOW_REPAIR_ARGS='$(REPAIR_TOOL_ARGS)' \
  FLOW_ROUTE_FORCE=$(ROUTE_FORCE) FLOW_ROUTE_WNS_LIMIT=$(ROUTE_WNS_LIMIT)
ECO_SETTINGS := FLOW_DROUTE_ARGS='$(DROUTE_TOOL_ARGS)' FLOW_REPAIR_ARGS='$(REPAIR_TOOL_ARGS)' FLOW_ECO_ROUNDS=$(ECO_ROUNDS)
BACKEND_LAYPNR := laypnr -threads $(BACKEND_THREADS) -no_splash -exit
BACKEND_COMMON := flow/setup.tcl flow/backend.tcl $(SDC) $(CELL_DIR)/approved.txt $(CELL_DIR)/dont_use.txt \
  $(wildcard $(CELL_DIR)/*.lib)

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
$(eval $(call content_inputs,7_route,$(LAYOUT_DIR)/6_cts.odb flow/route.tcl $(BACKEND_COMMON),$(ROUTE_SETTINGS)))
$(eval $(call content_inputs,8_eco,$(LAYOUT_DIR)/7_route.odb flow/eco.tcl $(BACKEND_COMMON),$(ECO_SETTINGS)))
$(eval $(call content_inputs,9_final,$(LAYOUT_DIR)/8_eco.odb flow/finish.tcl $(BACKEND_COMMON)))
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(call macro_file,$(master),lef))
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(call macro_file,$(master),gds))
$(eval $(call content_inputs,final_gds,$(LAYOUT_DIR)/final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)))

.PHONY: backend-force cts route eco finish views gds backend backend-cells backend-summary \
  cts-again route-again eco-again finish-again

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

# final layout and views, one session for each timing view
$(LAYOUT_DIR)/9_final.odb: $(LAYOUT_DIR)/9_final.inputs
	$(call backend_stage,flow/finish.tcl,9_final,FLOW_FINISH_STEP=final)
	for corner in slow typ fast; do
	  $(call backend_stage,flow/finish.tcl,9_final_$$corner,FLOW_FINISH_STEP=liberty FLOW_FINISH_CORNER=$$corner)
	  grep '^finish:' $(LAYOUT_DIR)/9_final_$$corner.log
	done

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/9_final.odb

# merged GDS
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final_gds.inputs
	$(PYTHON_EXE) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  --map $(PLATFORM)/sg13g2.map $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@ > $(LAYOUT_DIR)/final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final_gds.log; exit 1; }
	tail -1 $(LAYOUT_DIR)/final_gds.log

cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/8_eco.odb
finish views: $(LAYOUT_DIR)/9_final.odb
gds: $(LAYOUT_DIR)/final.gds
backend: gds backend-cells

# one stage again, whatever its inputs
cts-again:
	$(call backend_stage,flow/cts.tcl,6_cts,$(CTS_SETTINGS))
route-again:
	$(call backend_stage,flow/route.tcl,7_route,$(ROUTE_SETTINGS))
eco-again:
	$(call backend_stage,flow/eco.tcl,8_eco,$(ECO_SETTINGS))
finish-again:
	$(call backend_stage,flow/finish.tcl,9_final,FLOW_FINISH_STEP=final)
	for corner in slow typ fast; do
	  $(call backend_stage,flow/finish.tcl,9_final_$$corner,FLOW_FINISH_STEP=liberty FLOW_FINISH_CORNER=$$corner)
	done

# cell list of the routed netlist and layout
backend-cells: $(LAYOUT_DIR)/9_final.odb
	$(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*' \
	  --report $(LAYOUT_DIR)/final_cells.txt $(LAYOUT_DIR)/final.v
	$(PYTHON) flow/check_cells.py --approved $(CELL_DIR)/approved.txt --allow 'RM_IHPSG13_*' \
	  --report $(LAYOUT_DIR)/final_def_cells.txt $(LAYOUT_DIR)/final.def

# stage figures
backend-summary:
	for report in 6_cts 7_route 8_eco 9_final; do
	  [ -f $(LAYOUT_DIR)/$${report}_report.txt ] || continue
	  echo "== $$report"
	  grep -E '^(sram offset|after|route|global|detailed|eco|routed|final)|^  (slow|fast)|Design area' \
	    $(LAYOUT_DIR)/$${report}_report.txt
	done
