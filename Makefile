THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SDC_HELPER_DIR := /opt/signoff

# threshold flavours, SLVT never first
FLAVOURS ?= RVT LVT
SYNTH_EFFORT ?= medium
export SYNTH_EFFORT

.DELETE_ON_ERROR:
.PHONY: all lint check clean FORCE
all: place-tile

# kit
kit_lef_RVT := R
kit_lef_LVT := L
kit_lef_SLVT := SL
kit_libs = $(foreach flavour,$(FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)

export THREADS PLATFORM_DIR SDC_HELPER_DIR
export KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(kit_lef_$(flavour))_1x_220121a.lef)
export KIT_LIBS_SS := $(strip $(call kit_libs,SS))
export KIT_LIBS_TT := $(strip $(call kit_libs,TT))
export KIT_LIBS_FF := $(strip $(call kit_libs,FF))

# The small x1p and xp sizes crowd the pins, and flops without a scan twin can't be swapped later.
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
SYNTH_DONT_USE := $(KIT_DONT_USE) SDF*

# Synthesis puts the kit's clock gate in place of the hold multiplexers of every group of register bits that
# shares an enable, at both levels and on both clocks, choosing the groups by the workload's activity at the
# level's ports. An ICGx1 has the area of about three hold multiplexers, so a group of fewer than four bits keeps
# its multiplexers. Layout sizes the gates.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 4
CLOCK_GATE_POWER_WEIGHT := 1
SYNTH_GATING_SETTINGS := $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_POWER_WEIGHT)
export SYNTH_CLOCK_GATING := 1
export SYNTH_CLOCK_GATE_CELLS := $(CLOCK_GATE_CELL)
export SYNTH_CLOCK_GATE_MIN_BITS := $(CLOCK_GATE_MIN_BITS)
export SYNTH_POWER_WEIGHT := $(CLOCK_GATE_POWER_WEIGHT)

# the workload's activity at each level's ports, from the RTL bench, by which synthesis chooses the gated groups
ACTIVITY_BUILD := $(BUILD)/activity
TILE_ACTIVITY := $(ACTIVITY_BUILD)/dm_tile_ports.vcd
CLUSTER_ACTIVITY := $(ACTIVITY_BUILD)/dm_cluster_ports.vcd

# A stage reruns when the content of its inputs or its settings change, never on a date alone:
# its sum file is rewritten only when the sum differs.
define content_sum
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include flow/dm_tile.mk
include flow/dm_cluster.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/eco4.mk
include flow/pictures.mk
include flow/checks_scan.mk
include flow/checks.mk
include flow/checks_full_scan.mk
include flow/checks_power.mk
include flow/checks_config.mk
include flow/checks_gates.mk
include flow/checks_ir.mk
include flow/checks_flat.mk
include flow/checks_clock.mk
include flow/handoff.mk

# cluster synthesis, the tile as a black box with its slow view
CLUSTER_BUILD := $(BUILD)/dm_cluster
CLUSTER_RTL ?= rtl/dm_pkg.sv $(filter-out rtl/dm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLUSTER_SDC ?= $(sort $(wildcard constraints/dm_cluster.*.sdc))
CLUSTER_SYNTH_SDC ?= constraints/dm_cluster.func.sdc
CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/dm_cluster.v
CLUSTER_TILE_VIEW := $(TILE_BUILD)/views/dm_tile_SS.lib
CLUSTER_SYNTH_SETTINGS := $(FLAVOURS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_GATING_SETTINGS)

.PHONY: synth-cluster
synth-cluster: $(CLUSTER_NETLIST)

$(CLUSTER_BUILD)/synth.sum: $(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_TILE_VIEW) $(CLUSTER_ACTIVITY) tools/synth.tcl tools/tools.mk \
    FORCE
	$(call content_sum,$(CLUSTER_SYNTH_SETTINGS))

$(CLUSTER_NETLIST): export DESIGN := dm_cluster
$(CLUSTER_NETLIST): export SYNTH_RTL := $(CLUSTER_RTL)
$(CLUSTER_NETLIST): export SYNTH_SDC := $(CLUSTER_SYNTH_SDC)
$(CLUSTER_NETLIST): export SYNTH_LIBS := $(KIT_LIBS_SS) $(CLUSTER_TILE_VIEW)
$(CLUSTER_NETLIST): export SYNTH_ACTIVITY := $(CLUSTER_ACTIVITY)
$(CLUSTER_NETLIST): export SYNTH_ACTIVITY_SCOPE := dm_cluster_tb/dut
$(CLUSTER_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(CLUSTER_NETLIST): export SYNTH_BLACKBOXES := dm_tile
$(CLUSTER_NETLIST): export SYNTH_REPORTS := $(CLUSTER_BUILD)/synth/reports
$(CLUSTER_NETLIST): export SYNTH_NETLIST := $(CLUSTER_NETLIST)
$(CLUSTER_NETLIST): $(CLUSTER_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(CLUSTER_BUILD)/synth/synth.log)

# lint, with the kit's models for the cells that the RTL places; their own warnings are waived
LINT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
LINT_WAIVERS := $(BUILD)/lint/kit_models.vlt
LINT := verilator --lint-only -Wall --timescale 1ps/1ps $(LINT_WAIVERS)

$(LINT_WAIVERS):
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(PLATFORM_DIR)/*"\nlint_off -rule SPECIFYIGN\n' > $@

lint: $(LINT_WAIVERS)
	$(LINT) --top-module dm_tile $(TILE_RTL) $(LINT_MODELS)
	$(if $(wildcard rtl/dm_cluster.sv),$(LINT) --top-module dm_cluster $(CLUSTER_RTL) $(LINT_MODELS))

# continuous integration: the function checks of both levels and the layout steps run side by side, each with
# its own thread count, so that the runs repeat exactly; within the layout steps the first failure ends the chain
CI_BUILD := $(BUILD)/ci
CI_THREADS_TILE ?= 3
CI_THREADS_CLUSTER ?= 8
CI_THREADS_LAYOUT ?= 4
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: check check-model check-function-tile check-function-cluster check-layout
check:
	$(MAKE) --no-print-directory -j 4 --output-sync=target check-model check-function-tile check-function-cluster \
	  check-layout

check-model:
	python3 -m pytest -q -p no:cacheprovider model tests

# the function checks take release 1.6's sources: the tile's are release 1.3's patched RTL and benches, and the
# cluster's add the clamp test, release 1.5's power control and release 1.6's configuration handshake with their
# bench tests
check-function-tile: eco2-sources
	signoff run signoff/dm_tile_eco2.toml --only $(CI_FUNCTION) -j $(CI_THREADS_TILE) --out $(CI_BUILD)/dm_tile.function

check-function-cluster: eco4-sources
	signoff run signoff/dm_cluster_eco4.toml -D build=$(BUILD) --only $(CI_FUNCTION) -j $(CI_THREADS_CLUSTER) \
	  --out $(CI_BUILD)/dm_cluster.function

check-layout:
	$(MAKE) --no-print-directory place-tile THREADS=$(CI_THREADS_LAYOUT)
	$(MAKE) --no-print-directory equiv-tile THREADS=$(CI_THREADS_LAYOUT)
	signoff run signoff/dm_tile.toml --early $(BUILD)/dm_tile/place.def -j $(CI_THREADS_LAYOUT) --out $(CI_BUILD)/dm_tile.early
	$(MAKE) --no-print-directory place-cluster THREADS=$(CI_THREADS_LAYOUT)
	signoff run signoff/dm_cluster.toml -D build=$(BUILD) --early $(BUILD)/dm_cluster/place.def -j $(CI_THREADS_LAYOUT) \
	  --out $(CI_BUILD)/dm_cluster.early
	$(MAKE) --no-print-directory check-floorplan THREADS=$(CI_THREADS_LAYOUT)

clean: clean-tile $(if $(wildcard flow/dm_cluster.mk),clean-cluster)
	rm -rf $(CLUSTER_BUILD)/synth $(CLUSTER_BUILD)/synth.sum $(BUILD)/lint

FORCE:

include flow/activity.mk
