SCAN_SIM_BUILD ?= $(BUILD)/sim_scan$(SIGNED_SUFFIX)
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_TILE_NETLIST ?= $(SIGNED_TILE_BUILD)/final.v
SCAN_CLUSTER_NETLIST ?= $(firstword $(wildcard $(SIGNED_TOP_BUILD)/final.v) $(CLUSTER_FLOW_BUILD)/place.v)
# release 1.3 added no scan flop, so its chains are release 1.2's, and release 1.4's ECO writes its own report
SCAN_TILE_CHAINS ?= $(if $(SIGNED_TILE_ECO2),$(ECO2_TILE_BUILD),$(TILE_BUILD))/reports/scan_chains
SCAN_CLUSTER_CHAINS ?= $(CLUSTER_FLOW_BUILD)/reports/scan_chains
SCAN_TILES := $(shell sed -n 's/^ *localparam int TILES = \([0-9]*\);.*/\1/p' rtl/dm_pkg.sv)
SCAN_TABLE := $(SCAN_SIM_BUILD)/chains.txt
PYTHON ?= python3

.PHONY: sim-scan test-sim-scan test-scan-table

# cell models
# The kit models one threshold flavour only, so each other flavour gets a renamed copy at run time,
# without the primitive tables, which the first copy already defines.
SCAN_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SCAN_FLAVOUR_LETTERS := $(filter-out R,$(foreach flavour,$(FLAVOURS),$(kit_lef_$(flavour))))
SCAN_FLAVOUR_MODELS := $(foreach letter,$(SCAN_FLAVOUR_LETTERS),$(SCAN_SIM_BUILD)/models/asap7_$(letter).v)
SCAN_MODELS := $(SCAN_KIT_MODELS) $(SCAN_FLAVOUR_MODELS)

$(SCAN_SIM_BUILD)/models/asap7_%.v: $(SCAN_KIT_MODELS)
	$(if $(strip $^),,$(error scan simulation: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# chain table from the chain reports of both levels, whose flop order must match the netlists
$(SCAN_TABLE): $(SCAN_TILE_CHAINS).txt $(SCAN_TILE_CHAINS).order $(SCAN_CLUSTER_CHAINS).txt \
    $(SCAN_CLUSTER_CHAINS).order $(SCAN_TILE_NETLIST) $(SCAN_CLUSTER_NETLIST) scripts/scan_table.py rtl/dm_pkg.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_table.py --tiles $(SCAN_TILES) \
	  --tile-report $(SCAN_TILE_CHAINS).txt --tile-order $(SCAN_TILE_CHAINS).order \
	  --cluster-report $(SCAN_CLUSTER_CHAINS).txt --cluster-order $(SCAN_CLUSTER_CHAINS).order \
	  --tile-netlist $(SCAN_TILE_NETLIST) --cluster-netlist $(SCAN_CLUSTER_NETLIST) --output $@ \
	  > $(SCAN_SIM_BUILD)/chains.log 2>&1 || { cat $(SCAN_SIM_BUILD)/chains.log; rm -f $@; exit 1; }
	@cat $(SCAN_SIM_BUILD)/chains.log

# $(call scan_runs,TILE_NETLIST,FOLDER): the shift run in four states from x, then in two states from a random start
SCAN_BENCH := $(SIGNED_ROOT)rtl/dm_pkg.sv $(SIGNED_ROOT)tb/dm_scan_tb.sv
SCAN_ARGUMENTS := +chains=$(SCAN_TABLE) +seed=$(SCAN_SEED)
scan_files = $(SCAN_BENCH) $(SCAN_CLUSTER_NETLIST) $(1) $(SCAN_MODELS)
define scan_runs
	$(if $(strip $(SCAN_KIT_MODELS)),,$(error scan simulation: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(2)
	$(call simulate,dm_scan_tb,$(call scan_files,$(1)),$(SCAN_ARGUMENTS),$(2)/four_state.log); echo $$? > $(2)/four_state.exit
	$(call build_bench,dm_scan_tb,$(2)/model,$(call scan_files,$(1)),$(2)/build.log)
	$(call run_bench,dm_scan_tb,$(2)/model,$(SCAN_ARGUMENTS),$(2)/two_state.log); echo $$? > $(2)/two_state.exit
endef

# every chain of the cluster netlist, with eight copies of the tile netlist
sim-scan: THREADS := $(SCAN_THREADS)
sim-scan: $(SCAN_TABLE) $(SCAN_BENCH) $(SCAN_CLUSTER_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_MODELS)
	$(call scan_runs,$(SCAN_TILE_NETLIST),$(SCAN_SIM_BUILD))
	@for run in four_state two_state; do \
	  log=$(SCAN_SIM_BUILD)/$$run.log; \
	  if [ "$$(cat $(SCAN_SIM_BUILD)/$$run.exit)" != 0 ] || ! grep -qx 'scan: [0-9]* passed, 0 failed' $$log; then \
	    tail -n 40 $$log; echo "scan simulation: $$run run failed, see $$log"; exit 1; fi; \
	  echo "$$run: $$(grep -x 'scan: [0-9]* passed, 0 failed' $$log)"; \
	done

# bad input: one flop of a tile chain is bypassed, so that chain in every tile copy, and no other,
# must come back one flop early and with the opposite polarity in both runs
SCAN_BYPASS_CHAIN ?= 2
SCAN_BYPASS_POSITION ?= 1200
SCAN_BYPASS_BUILD := $(SCAN_SIM_BUILD)/bypass

test-sim-scan: THREADS := $(SCAN_THREADS)
test-sim-scan: $(SCAN_TABLE) $(SCAN_BENCH) $(SCAN_CLUSTER_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_MODELS) \
    scripts/scan_bypass.py
	@mkdir -p $(SCAN_BYPASS_BUILD)
	$(PYTHON) scripts/scan_bypass.py --netlist $(SCAN_TILE_NETLIST) --order $(SCAN_TILE_CHAINS).order \
	  --chain $(SCAN_BYPASS_CHAIN) --position $(SCAN_BYPASS_POSITION) --output $(SCAN_BYPASS_BUILD)/dm_tile.v
	$(call scan_runs,$(SCAN_BYPASS_BUILD)/dm_tile.v,$(SCAN_BYPASS_BUILD))
	@wanted=$$(awk '$$7 == "chain" && $$8 == $(SCAN_BYPASS_CHAIN) {printf "%s ", $$1}' $(SCAN_TABLE)); \
	for run in four_state two_state; do \
	  log=$(SCAN_BYPASS_BUILD)/$$run.log; \
	  failed=$$(sed -nE 's/^scan: FAIL chain ([0-9]+): came back after ([0-9]+) shifts ([a-z ]+), listed ([0-9]+) flops ([a-z ]+) .*/\1:\2:\3:\4:\5/p' \
	    $$log | awk -F: '$$2 == $$4 - 1 && $$3 != $$5 {printf "%s ", $$1}'); \
	  others=$$(grep -c '^scan: FAIL' $$log); \
	  if [ "$$(cat $(SCAN_BYPASS_BUILD)/$$run.exit)" = 0 ] || [ -z "$$wanted" ] || [ "$$failed" != "$$wanted" ] \
	      || [ "$$others" != "$$(echo $$wanted | wc -w)" ]; then \
	    grep '^scan: ' $$log | grep -v ' as listed$$'; \
	    echo "scan simulation: $$run run failed chains $$failed, wanted $$wanted"; exit 1; fi; \
	  echo "$$run: $$(grep -m 1 '^scan: FAIL' $$log)"; \
	done; \
	echo "scan simulation: the bypassed flop fails chains $$wanted and no other"

# bad input of the table: two flops of a small tile chain swapped in the order file, which the netlist contradicts
SCAN_CASES := tests/cases/scan
scan_case_table = $(PYTHON) scripts/scan_table.py --tiles 2 --tile-report $(SCAN_CASES)/tile_chains.txt \
  --tile-order $(SCAN_CASES)/$(1) --cluster-report $(SCAN_CASES)/cluster_chains.txt \
  --cluster-order $(SCAN_CASES)/cluster_chains.order --tile-netlist $(SCAN_CASES)/tile.v \
  --cluster-netlist $(SCAN_CASES)/cluster.v --output $(SCAN_SIM_BUILD)/cases/$(basename $(1)).txt

test-scan-table:
	@mkdir -p $(SCAN_SIM_BUILD)/cases
	$(call scan_case_table,tile_chains.order)
	@if $(call scan_case_table,tile_chains_swapped.order) 2> $(SCAN_SIM_BUILD)/cases/swapped.log; then \
	  echo "scan table: passed a swapped order file"; exit 1; fi
	@grep 'chain 0 position 2: .* lists u_lane.data\[2\]' $(SCAN_SIM_BUILD)/cases/swapped.log \
	  || { cat $(SCAN_SIM_BUILD)/cases/swapped.log; exit 1; }
