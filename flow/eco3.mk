# Release 1.5, the power control's meetings with the shaped-path enable and with rst_n: a functional ECO of the
# top on release 1.2's routed top, which releases 1.3 and 1.4 carry, with release 1.4's tile unchanged.
ECO3_BUILD := $(BUILD)/eco3
ECO3_CLUSTER_BUILD := $(ECO3_BUILD)/dm_cluster

# release 1.4's sources with the power control's patch and the cluster bench's new test
ECO3_RTL_PATCH := eco/power_meetings.rtl.patch
ECO3_TB_PATCH := eco/power_meetings.tb.patch
ECO3_COPIES := $(addprefix $(ECO3_BUILD)/,$(ECO_SOURCES))
# the cluster's sources in the order of its synthesis, the package first
ECO3_CLUSTER_RTL := $(addprefix $(ECO3_BUILD)/,rtl/dm_pkg.sv $(filter-out rtl/dm_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco3-sources
eco3-sources: $(ECO3_COPIES)

$(ECO3_BUILD)/sources.sum: $(ECO2_COPIES) $(ECO3_RTL_PATCH) $(ECO3_TB_PATCH) FORCE
	$(call content_sum,)

$(ECO3_COPIES) &: $(ECO3_BUILD)/sources.sum
	rm -rf $(ECO3_BUILD)/rtl $(ECO3_BUILD)/tb
	mkdir -p $(ECO3_BUILD)
	cp -r $(ECO2_BUILD)/rtl $(ECO2_BUILD)/tb $(ECO3_BUILD)/
	patch -p1 --no-backup-if-mismatch -d $(ECO3_BUILD) < $(ECO3_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(ECO3_BUILD) < $(ECO3_TB_PATCH)
	touch $(ECO3_COPIES)

# the patched top's synthesis, with release 1.2's settings, tile view and activity: the reference for equivalence
ECO3_SYNTH := $(ECO3_CLUSTER_BUILD)/synth
ECO3_CLUSTER_NETLIST := $(ECO3_SYNTH)/dm_cluster.v

.PHONY: eco3-synth-cluster
eco3-synth-cluster: $(ECO3_CLUSTER_NETLIST)

$(ECO3_CLUSTER_BUILD)/synth.sum: $(ECO3_CLUSTER_RTL) $(CLUSTER_MODE_SDC) $(CLUSTER_TILE_LIB_SS) $(CLUSTER_ACTIVITY) tools/synth.tcl \
    tools/tools.mk FORCE
	$(call content_sum,$(CLUSTER_SYNTH_SETTINGS))

$(ECO3_CLUSTER_NETLIST): export DESIGN := dm_cluster
$(ECO3_CLUSTER_NETLIST): export SYNTH_RTL = $(ECO3_CLUSTER_RTL)
$(ECO3_CLUSTER_NETLIST): export SYNTH_SDC := $(CLUSTER_FLOW_SDC)
$(ECO3_CLUSTER_NETLIST): export SYNTH_LIBS := $(KIT_LIBS_SS) $(CLUSTER_TILE_LIB_SS)
$(ECO3_CLUSTER_NETLIST): export SYNTH_ACTIVITY := $(CLUSTER_ACTIVITY)
$(ECO3_CLUSTER_NETLIST): export SYNTH_ACTIVITY_SCOPE := dm_cluster_tb/dut
$(ECO3_CLUSTER_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(ECO3_CLUSTER_NETLIST): export SYNTH_BLACKBOXES := dm_tile
$(ECO3_CLUSTER_NETLIST): export SYNTH_REPORTS := $(ECO3_SYNTH)/reports
$(ECO3_CLUSTER_NETLIST): export SYNTH_STAGES := $(ECO3_SYNTH)/stages
$(ECO3_CLUSTER_NETLIST): export SYNTH_HINTS := $(ECO3_SYNTH)/hints
$(ECO3_CLUSTER_NETLIST): export SYNTH_NETLIST := $(ECO3_CLUSTER_NETLIST)
$(ECO3_CLUSTER_NETLIST): $(ECO3_CLUSTER_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(ECO3_SYNTH)/synth.log)

# the ECO on release 1.2's final top: the new gates in fill beside their cones, their nets routed, fill and
# extraction, timed with release 1.4's tile views
ECO3_START := $(CLUSTER_FLOW_BUILD)/final.odb
ECO3_TILE_LIBS := $(ECO2_TILE_BUILD)/views/dm_tile_SS.lib $(ECO2_TILE_BUILD)/views/dm_tile_FF.lib
ECO3_CLUSTER_TARGETS := $(ECO3_CLUSTER_BUILD)/% eco3-cluster
$(ECO3_CLUSTER_TARGETS): export FLOW_BUILD := $(ECO3_CLUSTER_BUILD)
$(ECO3_CLUSTER_TARGETS): export FLOW_SDC := $(CLUSTER_FLOW_SDC)
$(ECO3_CLUSTER_TARGETS): export ECO_START := $(ECO3_START)
$(ECO3_CLUSTER_TARGETS): export TILE_LIB_SS := $(ECO2_TILE_BUILD)/views/dm_tile_SS.lib
$(ECO3_CLUSTER_TARGETS): export TILE_LIB_FF := $(ECO2_TILE_BUILD)/views/dm_tile_FF.lib
$(ECO3_CLUSTER_TARGETS): export ROUTE_THREADS := $(ECO_ROUTE_THREADS)

.PHONY: eco3-cluster
eco3-cluster: $(ECO3_CLUSTER_BUILD)/final.def

$(ECO3_CLUSTER_BUILD)/eco.sum: $(ECO3_START) $(ECO3_TILE_LIBS) $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/eco3/edit.tcl flow/eco3/gates.tcl \
    flow/eco3/cluster.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS) $(ECO_ROUTE_THREADS))

$(ECO3_CLUSTER_BUILD)/final.odb $(ECO3_CLUSTER_BUILD)/final.def $(ECO3_CLUSTER_BUILD)/final.v \
    $(ECO3_CLUSTER_BUILD)/final.spef &: $(ECO3_CLUSTER_BUILD)/eco.sum
	$(call lay_out,flow/eco3/cluster.tcl,$(ECO3_CLUSTER_BUILD)/eco.log)
	@grep '^eco_cells:\|^eco_summary:\|^eco3_' $(ECO3_CLUSTER_BUILD)/eco.log

# equivalence of the routed top with the patched RTL, the tiles as black boxes and scan_en at 0
ECO3_EQUIV := $(ECO3_CLUSTER_BUILD)/equiv
ECO3_EQUIV_REMOVED_PORTS := scan_out

.PHONY: eco3-equiv-cluster
eco3-equiv-cluster: $(ECO3_EQUIV)/equiv.pass

$(ECO3_EQUIV)/equiv.sum: $(ECO3_CLUSTER_BUILD)/final.v $(ECO3_CLUSTER_NETLIST) $(ECO3_CLUSTER_RTL) $(wildcard tools/equiv*) \
    tools/drop_ports.py tools/tools.mk FORCE
	$(call content_sum,$(FLAVOURS) $(EQUIV_BUDGET_S))

$(ECO3_EQUIV)/equiv.pass: export EQUIV_TOP := dm_cluster
$(ECO3_EQUIV)/equiv.pass: export EQUIV_RTL = $(ECO3_CLUSTER_RTL)
$(ECO3_EQUIV)/equiv.pass: export EQUIV_LIBS := $(KIT_LIBS_SS)
$(ECO3_EQUIV)/equiv.pass: export EQUIV_BLACKBOXES := dm_tile
$(ECO3_EQUIV)/equiv.pass: export EQUIV_NETLIST := $(ECO3_CLUSTER_BUILD)/final.v
$(ECO3_EQUIV)/equiv.pass: export EQUIV_HINTS := $(ECO3_SYNTH)/hints
$(ECO3_EQUIV)/equiv.pass: export EQUIV_REMOVED_PORTS := $(ECO3_EQUIV_REMOVED_PORTS)
$(ECO3_EQUIV)/equiv.pass: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
$(ECO3_EQUIV)/equiv.pass: $(ECO3_EQUIV)/equiv.sum
	$(call prove_equal,$(ECO3_EQUIV),tools/equiv_cluster.yaml.in,$(ECO3_EQUIV)/equiv.log)
	@touch $@

# the top's stream with release 1.4's tile
$(ECO3_CLUSTER_BUILD)/gds.sum: $(ECO3_CLUSTER_BUILD)/final.def $(ECO2_TILE_BUILD)/final.gds $(ECO2_TILE_BUILD)/views/dm_tile.lef \
    $(TILE_LAYER_MAP) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) flow/lib/merge_gds.py FORCE
	$(call content_sum)

$(ECO3_CLUSTER_BUILD)/final.gds: $(ECO3_CLUSTER_BUILD)/gds.sum
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd design=dm_cluster -rd in_def=$(ECO3_CLUSTER_BUILD)/final.def \
	  -rd out_gds=$@ -rd tech_file=$(TILE_LAYER_MAP) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(ECO2_TILE_BUILD)/views/dm_tile.lef)" \
	  -rd cell_gds="$(TILE_CELL_GDS)" -rd macro_gds="$(ECO2_TILE_BUILD)/final.gds" \
	  > $(ECO3_CLUSTER_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO3_CLUSTER_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(ECO3_CLUSTER_BUILD)/gds.log

# The new cluster test against release 1.4's RTL, where it must fail at the offsets in which a shaped rise meets
# the power-down: release 1.4's copies with the patched bench. The run passes only when the simulation fails on
# that check.
ECO3_RELEASED_BUILD := $(ECO3_BUILD)/released_rtl
ECO3_RELEASED_RTL := $(addprefix $(ECO2_BUILD)/,rtl/dm_pkg.sv $(filter-out rtl/dm_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO3_RELEASED_FILES = $(ECO3_RELEASED_RTL) $(ECO3_BUILD)/tb/dm_ref_pkg.sv $(ECO3_BUILD)/tb/dm_cluster_tb.sv $(ACTIVITY_MODELS)
ECO3_RELEASED_FAULT := ^error: cycle [0-9]+: offset -?[0-9]+: pwr_iso_ack high with the shaped path enabled

.PHONY: eco3-test-released-rtl
eco3-test-released-rtl: $(ECO3_COPIES) $(ECO2_COPIES)
	@mkdir -p $(ECO3_RELEASED_BUILD)
	@$(call simulate,dm_cluster_tb,$(ECO3_RELEASED_FILES),+test=enable_powerdown,\
	  $(ECO3_RELEASED_BUILD)/enable_powerdown.log) || true
	@if grep -qx 'BENCH PASS' $(ECO3_RELEASED_BUILD)/enable_powerdown.log; then \
	  echo "enable and power-down test: passed on release 1.4's RTL"; exit 1; fi
	@grep -q '^BENCH FAIL' $(ECO3_RELEASED_BUILD)/enable_powerdown.log && \
	  grep -E '$(ECO3_RELEASED_FAULT)' $(ECO3_RELEASED_BUILD)/enable_powerdown.log || \
	  { tail -n 5 $(ECO3_RELEASED_BUILD)/enable_powerdown.log; \
	    echo "enable and power-down test: did not fail on the acknowledge with the shaped path enabled"; exit 1; }
	@grep -m 1 'boundary' $(ECO3_RELEASED_BUILD)/enable_powerdown.log || true
	@echo "enable and power-down test: fails as it should on release 1.4's RTL"

# bad input: release 1.2's routed top against the patched RTL, which must be found different
ECO3_EQUIV_BAD := $(ECO3_CLUSTER_BUILD)/equiv_release12

.PHONY: test-eco3-equiv-cluster
test-eco3-equiv-cluster: export EQUIV_TOP := dm_cluster
test-eco3-equiv-cluster: export EQUIV_RTL = $(ECO3_CLUSTER_RTL)
test-eco3-equiv-cluster: export EQUIV_LIBS := $(KIT_LIBS_SS)
test-eco3-equiv-cluster: export EQUIV_BLACKBOXES := dm_tile
test-eco3-equiv-cluster: export EQUIV_NETLIST := $(CLUSTER_FLOW_BUILD)/final.v
test-eco3-equiv-cluster: export EQUIV_HINTS := $(ECO3_SYNTH)/hints
test-eco3-equiv-cluster: export EQUIV_REMOVED_PORTS := $(ECO3_EQUIV_REMOVED_PORTS)
test-eco3-equiv-cluster: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
test-eco3-equiv-cluster: $(CLUSTER_FLOW_BUILD)/final.v $(ECO3_CLUSTER_NETLIST) $(ECO3_CLUSTER_RTL)
	@mkdir -p $(ECO3_EQUIV_BAD)
	@status=0; tools/equiv.sh $(ECO3_EQUIV_BAD) tools/equiv_cluster.yaml.in > $(ECO3_EQUIV_BAD)/equiv.log 2>&1 || status=$$?; \
	  tail -n 1 $(ECO3_EQUIV_BAD)/equiv.log; \
	  if [ $$status != 1 ]; then echo "equivalence: release 1.2's top was not found different (exit $$status)"; exit 1; fi
	@echo "equivalence: release 1.2's top differs from the patched RTL, as it should"
