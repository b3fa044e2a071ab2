# the routing stage of a metal-only ECO under laypnr, included by the Makefile after tools/backend.mk

ECO_ROUTE_THREADS := 4
ECO_ROUTE_SETTINGS := FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_CELLS=$(CELL_DIR) FLOW_SDC=$(SDC) \
  FLOW_THREADS=$(ECO_ROUTE_THREADS) PYTHON=$(PYTHON) FLOW_ECO_BASE=$(LAYOUT_DIR) FLOW_DROUTE_ARGS='$(DROUTE_TOOL_ARGS)'
ECO_LAYPNR := laypnr -threads $(ECO_ROUTE_THREADS) -no_splash -exit

# the stage must refuse a base whose DEF differs from the digest that it is given
ECO_REFUSAL_DIR := $(ECO_DIR)/refusal
eco-route-refusal: $(LAYOUT_DIR)/final.def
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
