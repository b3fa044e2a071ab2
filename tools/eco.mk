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
