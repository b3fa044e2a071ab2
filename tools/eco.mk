# release 1.2.1: synthesis of the patched copy by gatesyn, the metal-only ECO stage under laypnr on the 1.2 routed
# database; included by the Makefile after tools/backend.mk

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# the patched copy, synthesized with the block's script
$(ECO_NETLIST): $(ECO_SRC)/design.json tools/synth.tcl $(CELL_DIR)/approved.txt
	mkdir -p $(ECO_SYNTH_DIR)
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
	SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(CELL_DIR) $$files > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area|worst slack' $(ECO_SYNTH_DIR)/synth.log
	$(CHECK_CELLS) --report $(ECO_SYNTH_DIR)/cell_count.txt $(ECO_NETLIST)

eco-synth: $(ECO_NETLIST)

ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_SPARES_DIR := $(ECO_DIR)/spares
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_VIEWS := $(ECO_DIR)/views
ECO_COMPARE := $(ECO_DIR)/views_compare
ECO_BASE_SHA := eco/base_1.2.sha256
ECO_NEW_REGISTERS := 'u_reg_file.error_cause[0]' 'u_reg_file.error_cause[1]' 'u_reg_file.error_cause[2]' \
  'u_segment_ingest.dropped'
ECO_CHANGED_REGISTERS := 'u_reg_bridge.held_rdata[0]' 'u_reg_bridge.held_rdata[1]' 'u_reg_bridge.held_rdata[2]'

# functional patch: cones of the new and changed registers, cut at nets of the 1.2 netlist, on the spare types
$(ECO_PATCH_DIR)/patch.tsv: $(ECO_NETLIST) $(LAYOUT_DIR)/final.v flow/eco_logic.py $(CELL_DIR)/approved.txt
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) flow/eco_logic.py --base $(LAYOUT_DIR)/final.v --patched $(ECO_NETLIST) \
	  --liberty $(CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --expect-new $(ECO_NEW_REGISTERS) \
	  --expect-changed $(ECO_CHANGED_REGISTERS) --out $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/eco_logic.log 2>&1 \
	  || { tail -30 $(ECO_PATCH_DIR)/eco_logic.log; exit 1; }
	tail -1 $(ECO_PATCH_DIR)/report.txt | grep -q '^PATCH CHECK PASS' || { tail -5 $(ECO_PATCH_DIR)/report.txt; exit 1; }
	tail -1 $(ECO_PATCH_DIR)/report.txt

# spares by distance and drive, buffers on long nets, scan stitching of the used flops
ECO_SPARES_INPUTS := --def $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v --grid $(LAYOUT_DIR)/spares_grid.txt \
  --chains $(LAYOUT_DIR)/scan_chains.txt
$(ECO_SPARES_DIR)/changes.tsv: $(ECO_PATCH_DIR)/patch.tsv $(LAYOUT_DIR)/final.def flow/eco_spares.py flow/spare_report.py
	$(PYTHON) flow/eco_spares.py --patch $< $(ECO_SPARES_INPUTS) --out $(ECO_SPARES_DIR) > $(ECO_DIR)/eco_spares.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/eco_spares.log; exit 1; }
	sed -n '/^type/,/^clusters used/p' $(ECO_SPARES_DIR)/table.txt

# the ECO stage on the 1.2 routed database, again only when the content of its inputs changes
ECO_ROUTE_THREADS := 4
ECO_REWIRED_LIMIT ?= 5
ECO_ROUTE_SETTINGS := FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_RESULTS=$(ECO_LAYOUT) FLOW_CELLS=$(CELL_DIR) \
  FLOW_SDC=$(SDC) FLOW_THREADS=$(ECO_ROUTE_THREADS) PYTHON=$(PYTHON) FLOW_ECO_BASE=$(LAYOUT_DIR) \
  FLOW_ECO_BASE_SHA=$(ECO_BASE_SHA) FLOW_ECO_CHANGES=$(ECO_SPARES_DIR)/changes.tsv \
  FLOW_ECO_REWIRED_LIMIT=$(ECO_REWIRED_LIMIT) FLOW_DROUTE_ARGS='$(DROUTE_TOOL_ARGS)'
ECO_LAYPNR := laypnr -threads $(ECO_ROUTE_THREADS) -no_splash -exit

# $(1) log name, $(2) settings of the step; a failed step takes the database with it, so that make runs it again
eco_route_step = $(ECO_ROUTE_SETTINGS) $(2) $(ECO_LAYPNR) flow/eco_route.tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
  || { tail -40 $(ECO_LAYOUT)/$(1).log; rm -f $(ECO_LAYOUT)/9_final.odb; exit 1; }

ECO_ROUTE_INPUTS := $(ECO_BASE_SHA) $(ECO_SPARES_DIR)/changes.tsv $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/9_final.odb \
  flow/eco_route.tcl flow/setup.tcl flow/backend.tcl tools/layout_settings.tcl $(SDC)
$(ECO_LAYOUT)/eco.inputs: $(ECO_ROUTE_INPUTS) backend-force
	mkdir -p $(ECO_LAYOUT)
	{ sha256sum $(ECO_ROUTE_INPUTS); echo "$(ECO_ROUTE_SETTINGS)"; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/9_final.odb: $(ECO_LAYOUT)/eco.inputs
	$(call eco_route_step,eco_route,FLOW_ECO_STEP=route)
	for mode in func shift capture; do
	  $(call eco_route_step,eco_$$mode,FLOW_ECO_STEP=mode FLOW_ECO_MODE=$$mode)
	done
	cp $(ECO_SPARES_DIR)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	{ echo "# spares that the ECO connected, from flow/eco_spares.py and the diodes of flow/eco_route.tcl"
	  awk -F'\t' '!/^#/ && $$1 != "item" {print $$3}' $(ECO_SPARES_DIR)/assignment.tsv
	  awk '!/^#/ && NF {print $$2}' $(ECO_LAYOUT)/eco_diodes.txt; } > $(ECO_LAYOUT)/spares_used.txt
	grep -E '^(eco|antenna|mode|scan hop)|^  (slow|fast)' $(ECO_LAYOUT)/eco_report.txt

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final_slow.spef \
  $(ECO_LAYOUT)/final_fast.spef $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/spares_used.txt: $(ECO_LAYOUT)/9_final.odb

# merged GDS of the ECO layout
$(ECO_LAYOUT)/final_gds.inputs: $(ECO_LAYOUT)/final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS) backend-force
	{ sha256sum $(filter-out backend-force,$^); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final_gds.inputs
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_LAYOUT)/final.def --top $(TOP) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  --map $(PLATFORM)/sg13g2.map $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@ > $(ECO_LAYOUT)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final_gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT)/final_gds.log

# the stage must refuse a base whose DEF differs from the recorded digest
ECO_REFUSAL_DIR := $(ECO_DIR)/refusal
eco-route-refusal:
	mkdir -p $(ECO_REFUSAL_DIR)
	status=0
	$(ECO_ROUTE_SETTINGS) FLOW_RESULTS=$(ECO_REFUSAL_DIR) FLOW_ECO_BASE_SHA=tests/cases/eco/base_wrong.sha256 \
	  FLOW_ECO_CHANGES=tests/cases/eco/changes_example.tsv $(ECO_LAYPNR) flow/eco_route.tcl \
	  > $(ECO_REFUSAL_DIR)/eco_route.log 2>&1 || status=$$?
	if [ $$status -eq 0 ] || ! grep -q 'the release.s is' $(ECO_REFUSAL_DIR)/eco_route.log; then
	  tail -20 $(ECO_REFUSAL_DIR)/eco_route.log
	  echo "eco-route-refusal: FAIL, a base with another digest was not refused"; exit 1
	fi
	grep -m1 'eco: .*SHA-256' $(ECO_REFUSAL_DIR)/eco_route.log
	echo "eco-route-refusal: the base with another digest was refused"

# views from the ECO database, each corner and mode in a session of its own
eco_view_stage = $(BACKEND_SETTINGS) FLOW_RESULTS=$(ECO_LAYOUT) FLOW_VIEWS=$(ECO_VIEWS) $(2) $(BACKEND_LAYPNR) flow/finish.tcl \
  > $(ECO_LAYOUT)/$(1).log 2>&1 || { tail -40 $(ECO_LAYOUT)/$(1).log; exit 1; }
$(ECO_VIEWS)/$(TOP).lef: $(ECO_LAYOUT)/9_final.odb flow/finish.tcl
	mkdir -p $(ECO_VIEWS)
	$(call eco_view_stage,views_abstract,FLOW_FINISH_STEP=abstract)
	for corner in slow typ fast; do
	  $(call eco_view_stage,views_$$corner,FLOW_FINISH_STEP=liberty FLOW_FINISH_CORNER=$$corner)
	  grep '^finish:' $(ECO_LAYOUT)/views_$$corner.log
	done
	for mode in func shift capture; do
	  $(call eco_view_stage,views_$$mode,FLOW_FINISH_STEP=sdc FLOW_FINISH_MODE=$$mode)
	  grep '^finish:' $(ECO_LAYOUT)/views_$$mode.log
	done
	for file in 9_final.odb:$(TOP).odb final.def:$(TOP).def final.gds:$(TOP).gds final.spef:$(TOP)_typ.spef \
	  final_slow.spef:$(TOP)_slow.spef final_fast.spef:$(TOP)_fast.spef; do
	  cp $(ECO_LAYOUT)/$${file%%:*} $(ECO_VIEWS)/$${file##*:}
	done

$(ECO_VIEWS)/$(TOP).lef: $(ECO_LAYOUT)/final.gds

# port timing of each view of the ECO layout against the routed block
eco-views-compare: $(ECO_VIEWS)/$(TOP).lef
	mkdir -p $(ECO_COMPARE)
	$(PYTHON) flow/views_compare.py prepare --liberty $(ECO_VIEWS)/$(TOP)_slow_1p08V_125C.lib \
	  --sdc $(ECO_VIEWS)/$(TOP)_func.sdc --cell $(TOP) --out $(ECO_COMPARE)
	for corner in slow typ fast; do
	  for side in block model; do
	    $(BACKEND_SETTINGS) FLOW_RESULTS=$(ECO_LAYOUT) FLOW_VIEWS=$(ECO_VIEWS) FLOW_COMPARE_DIR=$(ECO_COMPARE) \
	      FLOW_COMPARE_SIDE=$$side FLOW_COMPARE_CORNER=$$corner $(BACKEND_LAYPNR) flow/views_compare.tcl \
	      > $(ECO_LAYOUT)/compare_$${side}_$$corner.log 2>&1 || { tail -40 $(ECO_LAYOUT)/compare_$${side}_$$corner.log; exit 1; }
	  done
	done
	$(PYTHON) flow/views_compare.py report --dir $(ECO_COMPARE) | tee $(ECO_COMPARE)/report.txt

eco-patch: $(ECO_PATCH_DIR)/patch.tsv
eco-spares: $(ECO_SPARES_DIR)/changes.tsv
eco-route: $(ECO_LAYOUT)/9_final.odb
eco-gds: $(ECO_LAYOUT)/final.gds
eco-views: $(ECO_VIEWS)/$(TOP).lef
eco: eco-views
