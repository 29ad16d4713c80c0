CHECKS_BUILD ?= $(BUILD)/checks$(SIGNED_SUFFIX)
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 1800
CHECK_CASES := tests/cases
PYTHON ?= python3

# the routed layouts where they exist, else the placed ones, except for the ECO tile, which is only routed
CHECK_CLUSTER_NETLIST ?= $(firstword $(wildcard $(CLUSTER_FLOW_BUILD)/final.v) $(CLUSTER_FLOW_BUILD)/place.v)
CHECK_CLUSTER_DEF ?= $(firstword $(wildcard $(CLUSTER_FLOW_BUILD)/final.def) $(CLUSTER_FLOW_BUILD)/place.def)
CHECK_TILE_DEF ?= $(if $(SIGNED_SUFFIX),$(SIGNED_TILE_BUILD)/final.def,$(firstword $(wildcard $(TILE_BUILD)/final.def) \
  $(TILE_BUILD)/place.def))
CHECK_TILE_LEF ?= $(SIGNED_TILE_BUILD)/views/dm_tile.lef
CHECK_CELL_LEFS := $(foreach letter,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(letter)_1x_220121a.lef)

.PHONY: check-clamps check-slvt sim-isolation sim-reset-x test-checks test-sim-isolation test-sim-reset-x

# tile outputs that reach the top's logic before a clamp
check-clamps:
	timeout $(CHECK_TIMEOUT_S) $(PYTHON) scripts/check_clamps.py --netlist $(CHECK_CLUSTER_NETLIST) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)

# SLVT share at each level; the tile's utilization is the floorplan check's
check-slvt:
	timeout $(CHECK_TIMEOUT_S) $(PYTHON) scripts/check_slvt.py --lef $(CHECK_CELL_LEFS) $(CHECK_TILE_LEF) \
	  --level dm_tile=$(CHECK_TILE_DEF) dm_cluster=$(CHECK_CLUSTER_DEF)

# cell models: the kit models the RVT cells only, so each other flavour gets a renamed copy at run time
CHECK_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
CHECK_FLAVOUR_MODELS := $(CHECKS_BUILD)/models/asap7_L.v $(CHECKS_BUILD)/models/asap7_SL.v

$(CHECKS_BUILD)/models/asap7_%.v: $(CHECK_KIT_MODELS)
	$(if $(strip $^),,$(error checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# isolation: the cluster netlist with unpowered tiles, bypass traffic in both formats while isolated
ISOLATION_NETLIST ?= $(CHECK_CLUSTER_NETLIST)
ISOLATION_BUILD ?= $(CHECKS_BUILD)/isolation
ISOLATION_BENCH := $(SIGNED_ROOT)tb/dm_tile_unpowered.sv $(SIGNED_ROOT)tb/dm_isolation_tb.sv
ISOLATION_ARGUMENTS ?= +test=isolation +words=200

define isolation_run
	@mkdir -p $(1)
	@status=0; $(PYTHON) scripts/check_clamps.py --netlist $(2) --lef $(CHECK_CELL_LEFS) $(CHECK_TILE_LEF) \
	  --flop-list $(1)/dm_isolation_flops.svh > $(1)/flops.log || status=$$?; \
	  if [ $$status -gt 1 ]; then cat $(1)/flops.log; exit 1; fi
	@printf '%s\n' +define+DM_NETLIST +incdir+$(1) $(CHECK_KIT_MODELS) $(CHECK_FLAVOUR_MODELS) $(2) \
	  $(ISOLATION_BENCH) > $(1)/files.f
	-$(call simulate_gates,dm_isolation_tb,$(1)/files.f,$(1),$(ISOLATION_ARGUMENTS),$(1)/isolation.log); \
	  echo $$? > $(1)/isolation.exit
endef

sim-isolation: $(ISOLATION_BENCH) $(CHECK_FLAVOUR_MODELS)
	$(call isolation_run,$(ISOLATION_BUILD),$(ISOLATION_NETLIST))
	@if [ "$$(cat $(ISOLATION_BUILD)/isolation.exit)" != 0 ] || ! grep -qx 'isolation PASS' $(ISOLATION_BUILD)/isolation.log; then \
	  tail -n 40 $(ISOLATION_BUILD)/isolation.log; echo "isolation simulation failed, see $(ISOLATION_BUILD)/isolation.log"; \
	  exit 1; fi
	@grep -E '^(cycle|cycles) ' $(ISOLATION_BUILD)/isolation.log; grep -x 'isolation PASS' $(ISOLATION_BUILD)/isolation.log

# bad input: every clamp cell held open, so the unpowered tiles' unknowns must reach the top
ISOLATION_BAD_BUILD := $(ISOLATION_BUILD)/open_clamps

test-sim-isolation: $(ISOLATION_BENCH) $(CHECK_FLAVOUR_MODELS) $(CHECK_CASES)/isolation/open_clamps.sed
	@mkdir -p $(ISOLATION_BAD_BUILD)
	sed -f $(CHECK_CASES)/isolation/open_clamps.sed $(ISOLATION_NETLIST) > $(ISOLATION_BAD_BUILD)/dm_cluster.v
	$(call isolation_run,$(ISOLATION_BAD_BUILD),$(ISOLATION_BAD_BUILD)/dm_cluster.v)
	@if [ "$$(cat $(ISOLATION_BAD_BUILD)/isolation.exit)" != 0 ] || grep -qx 'isolation PASS' $(ISOLATION_BAD_BUILD)/isolation.log \
	    || ! grep -q '^unknown flop ' $(ISOLATION_BAD_BUILD)/isolation.log; then \
	  tail -n 40 $(ISOLATION_BAD_BUILD)/isolation.log; echo "isolation simulation: open clamps were not caught"; exit 1; fi
	@grep -m 3 '^error' $(ISOLATION_BAD_BUILD)/isolation.log; echo "isolation simulation: open clamps caught"

# four states: no control output unknown after the shortest reset, through power-up, shaped traffic and a
# second reset
RESET_X_RTL ?= $(if $(SIGNED_SUFFIX),$(SIGNED_CLUSTER_RTL),$(CLUSTER_RTL))
RESET_X_BUILD ?= $(CHECKS_BUILD)/reset_x
RESET_X_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
RESET_X_BENCH := $(SIGNED_ROOT)tb/dm_isolation_tb.sv

define reset_x_run
	@mkdir -p $(1)
	-$(call simulate,dm_isolation_tb,$(RESET_X_MODELS) $(2) $(RESET_X_BENCH),+test=reset,$(1)/reset.log); \
	  echo $$? > $(1)/reset.exit
endef

sim-reset-x: THREADS := $(CHECK_THREADS)
sim-reset-x: $(RESET_X_BENCH)
	$(if $(strip $(RESET_X_MODELS)),,$(error checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	$(call reset_x_run,$(RESET_X_BUILD),$(RESET_X_RTL))
	@if [ "$$(cat $(RESET_X_BUILD)/reset.exit)" != 0 ] || ! grep -qx 'reset PASS' $(RESET_X_BUILD)/reset.log; then \
	  tail -n 40 $(RESET_X_BUILD)/reset.log; echo "reset simulation failed, see $(RESET_X_BUILD)/reset.log"; exit 1; fi
	@grep -E '^(cycle|cycles) ' $(RESET_X_BUILD)/reset.log; grep -x 'reset PASS' $(RESET_X_BUILD)/reset.log

# bad input: the output port's valid register without its reset. The bench runs to its end and reports the
# failure in its last line, like the isolation run.
RESET_X_BAD_BUILD := $(RESET_X_BUILD)/valid_no_reset
RESET_X_PORT_OUT := $(SIGNED_ROOT)rtl/dm_port_out.sv

test-sim-reset-x: THREADS := $(CHECK_THREADS)
test-sim-reset-x: $(RESET_X_BENCH) $(CHECK_CASES)/reset_x/valid_no_reset.sed
	@mkdir -p $(RESET_X_BAD_BUILD)
	sed -f $(CHECK_CASES)/reset_x/valid_no_reset.sed $(RESET_X_PORT_OUT) > $(RESET_X_BAD_BUILD)/dm_port_out.sv
	@if cmp -s $(RESET_X_PORT_OUT) $(RESET_X_BAD_BUILD)/dm_port_out.sv; then \
	  echo "reset simulation: the bad input changed nothing in $(RESET_X_PORT_OUT)"; exit 1; fi
	$(call reset_x_run,$(RESET_X_BAD_BUILD),$(patsubst $(RESET_X_PORT_OUT),$(RESET_X_BAD_BUILD)/dm_port_out.sv,$(RESET_X_RTL)))
	@if [ "$$(cat $(RESET_X_BAD_BUILD)/reset.exit)" != 0 ] || grep -qx 'reset PASS' $(RESET_X_BAD_BUILD)/reset.log \
	    || ! grep -q '^reset FAIL' $(RESET_X_BAD_BUILD)/reset.log \
	    || ! grep -q 'unknown control output' $(RESET_X_BAD_BUILD)/reset.log; then \
	  tail -n 40 $(RESET_X_BAD_BUILD)/reset.log; echo "reset simulation: the valid register without reset was not caught"; \
	  exit 1; fi
	@grep -m 1 'unknown control output' $(RESET_X_BAD_BUILD)/reset.log; echo "reset simulation: unknown valid caught"

# bad inputs of the two scripts
test-checks:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_clamps.py tests/test_check_slvt.py tests/test_check_full_scan.py
