# Release 1.3, the receive force order: a functional ECO on release 1.2's routed tile. The RTL and bench changes
# are patches in eco/, applied to copies here, so that rtl/ and tb/ keep building release 1.2.
ECO_BUILD := $(BUILD)/eco1
ECO_TILE_BUILD := $(ECO_BUILD)/dm_tile
ECO_CLUSTER_BUILD := $(ECO_BUILD)/dm_cluster
ECO_RTL_PATCH := eco/rx_force_order.rtl.patch
ECO_TB_PATCH := eco/rx_force_order.tb.patch

# patched copies, file for file under the same names
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_COPIES := $(addprefix $(ECO_BUILD)/,$(ECO_SOURCES))
ECO_TILE_RTL = $(addprefix $(ECO_BUILD)/,$(TILE_RTL))
ECO_CLUSTER_RTL = $(addprefix $(ECO_BUILD)/,$(CLUSTER_RTL))

.PHONY: eco1-sources
eco1-sources: $(ECO_COPIES)

$(ECO_BUILD)/sources.sum: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)) FORCE
	$(call content_sum,)

$(ECO_COPIES) &: $(ECO_BUILD)/sources.sum
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_RTL_PATCH)
	$(if $(wildcard $(ECO_TB_PATCH)),patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_TB_PATCH))
	touch $(ECO_COPIES)

# the patched RTL's synthesis, with release 1.2's settings and activity: the reference for equivalence
ECO_TILE_NETLIST := $(ECO_TILE_BUILD)/synth/dm_tile.v

.PHONY: eco1-synth-tile
eco1-synth-tile: $(ECO_TILE_NETLIST)

$(ECO_TILE_BUILD)/synth.sum: $(ECO_TILE_RTL) $(TILE_SDC) $(TILE_ACTIVITY) tools/synth.tcl tools/tools.mk FORCE
	$(call content_sum,$(TILE_SYNTH_SETTINGS))

$(ECO_TILE_NETLIST): export DESIGN := dm_tile
$(ECO_TILE_NETLIST): export SYNTH_RTL = $(ECO_TILE_RTL)
$(ECO_TILE_NETLIST): export SYNTH_SDC := $(TILE_FLOW_SDC)
$(ECO_TILE_NETLIST): export SYNTH_LIBS := $(KIT_LIBS_SS)
$(ECO_TILE_NETLIST): export SYNTH_ACTIVITY := $(TILE_ACTIVITY)
$(ECO_TILE_NETLIST): export SYNTH_ACTIVITY_SCOPE := dm_tile_tb/dut
$(ECO_TILE_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(ECO_TILE_NETLIST): export SYNTH_BLACKBOXES := none
$(ECO_TILE_NETLIST): export SYNTH_REPORTS := $(ECO_TILE_BUILD)/synth/reports
$(ECO_TILE_NETLIST): export SYNTH_STAGES := $(ECO_TILE_BUILD)/synth/stages
$(ECO_TILE_NETLIST): export SYNTH_HINTS := $(ECO_TILE_BUILD)/synth/hints
$(ECO_TILE_NETLIST): export SYNTH_NETLIST := $(ECO_TILE_NETLIST)
$(ECO_TILE_NETLIST): $(ECO_TILE_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(ECO_TILE_BUILD)/synth/synth.log)

# the ECO on release 1.2's final tile: the new cone, its placement and routing, fill, extraction
ECO_TILE_START := $(TILE_BUILD)/final.odb
ECO_ROUTE_THREADS := 8
ECO_TILE_TARGETS := $(ECO_TILE_BUILD)/% eco1-tile
$(ECO_TILE_TARGETS): export FLOW_BUILD := $(ECO_TILE_BUILD)
$(ECO_TILE_TARGETS): export FLOW_SDC := $(TILE_FLOW_SDC)
$(ECO_TILE_TARGETS): export ECO_START := $(ECO_TILE_START)
$(ECO_TILE_TARGETS): export ROUTE_THREADS := $(ECO_ROUTE_THREADS)

.PHONY: eco1-tile
eco1-tile: $(ECO_TILE_BUILD)/final.def

$(ECO_TILE_BUILD)/eco.sum: $(ECO_TILE_START) $(TILE_SDC) $(TILE_FLOW) flow/eco1/cone.tcl flow/eco1/tile.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS) $(ECO_ROUTE_THREADS))

$(ECO_TILE_BUILD)/final.odb $(ECO_TILE_BUILD)/final.def $(ECO_TILE_BUILD)/final.v $(ECO_TILE_BUILD)/final.spef &: \
    $(ECO_TILE_BUILD)/eco.sum
	$(call lay_out,flow/eco1/tile.tcl,$(ECO_TILE_BUILD)/eco.log)
	@grep '^eco_cells:\|^eco_summary:' $(ECO_TILE_BUILD)/eco.log

# equivalence of the ECO's routed netlist with the patched RTL, as equiv-tile proves release 1.2's placed netlist
ECO_EQUIV := $(ECO_TILE_BUILD)/equiv

.PHONY: eco1-equiv-tile
eco1-equiv-tile: $(ECO_EQUIV)/equiv.pass

$(ECO_EQUIV)/equiv.sum: $(ECO_TILE_BUILD)/final.v $(ECO_TILE_NETLIST) $(ECO_TILE_RTL) $(wildcard tools/equiv*) \
    tools/drop_ports.py tools/tools.mk FORCE
	$(call content_sum,$(FLAVOURS) $(EQUIV_BUDGET_S))

$(ECO_EQUIV)/equiv.pass: export EQUIV_TOP := dm_tile
$(ECO_EQUIV)/equiv.pass: export EQUIV_RTL = $(ECO_TILE_RTL)
$(ECO_EQUIV)/equiv.pass: export EQUIV_LIBS := $(KIT_LIBS_SS)
$(ECO_EQUIV)/equiv.pass: export EQUIV_NETLIST := $(ECO_TILE_BUILD)/final.v
$(ECO_EQUIV)/equiv.pass: export EQUIV_HINTS := $(ECO_TILE_BUILD)/synth/hints
$(ECO_EQUIV)/equiv.pass: export EQUIV_REMOVED_PORTS := scan_out
$(ECO_EQUIV)/equiv.pass: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
$(ECO_EQUIV)/equiv.pass: $(ECO_EQUIV)/equiv.sum
	$(call prove_equal,$(ECO_EQUIV),tools/equiv_tile.yaml.in,$(ECO_EQUIV)/equiv.log)
	@touch $@

# views as release 1.2 wrote its own: release 1.2's tile with its clock tree, with the ECO's change and cells
ECO_TILE_VIEWS := $(ECO_TILE_BUILD)/views/dm_tile.lef $(foreach corner,$(TILE_CORNERS),$(ECO_TILE_BUILD)/views/dm_tile_$(corner).lib)

.PHONY: eco1-views-tile
eco1-views-tile: $(ECO_TILE_VIEWS)

$(ECO_TILE_BUILD)/views.sum: $(TILE_BUILD)/clock.odb $(ECO_TILE_BUILD)/final.def $(TILE_SDC) $(TILE_FLOW) \
    flow/eco1/cone.tcl flow/eco1/views.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS) $(TILE_CORNERS))

$(ECO_TILE_VIEWS) &: export VIEW_START := $(TILE_BUILD)/clock.odb
$(ECO_TILE_VIEWS) &: export VIEW_PLACES := $(ECO_TILE_BUILD)/reports/eco1_places.txt
$(ECO_TILE_VIEWS) &: $(ECO_TILE_BUILD)/views.sum
	$(foreach corner,$(TILE_CORNERS), \
	  VIEW_CORNER=$(corner) $(call lay_out,flow/eco1/views.tcl,$(ECO_TILE_BUILD)/views_$(corner).log);)

# the ECO tile's stream
$(ECO_TILE_BUILD)/gds.sum: $(ECO_TILE_BUILD)/final.def $(TILE_LAYER_MAP) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) \
    flow/lib/merge_gds.py FORCE
	$(call content_sum)

$(ECO_TILE_BUILD)/final.gds: $(ECO_TILE_BUILD)/gds.sum
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd design=dm_tile -rd in_def=$(ECO_TILE_BUILD)/final.def -rd out_gds=$@ \
	  -rd tech_file=$(TILE_LAYER_MAP) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd cell_gds="$(TILE_CELL_GDS)" \
	  > $(ECO_TILE_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_TILE_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(ECO_TILE_BUILD)/gds.log

# the cluster: release 1.2's top written again unchanged, and streamed with the ECO tile's GDS and LEF
.PHONY: eco1-cluster
eco1-cluster: $(ECO_CLUSTER_BUILD)/final.gds

$(ECO_CLUSTER_BUILD)/final.sum: $(CLUSTER_FLOW_BUILD)/final.odb flow/eco1/cluster.tcl $(CLUSTER_FLOW) FORCE
	$(call content_sum,)

$(ECO_CLUSTER_BUILD)/final.def $(ECO_CLUSTER_BUILD)/final.v &: export FLOW_BUILD := $(ECO_CLUSTER_BUILD)
$(ECO_CLUSTER_BUILD)/final.def $(ECO_CLUSTER_BUILD)/final.v &: export ECO_START := $(CLUSTER_FLOW_BUILD)/final.odb
# the top's DEF, written again, must be release 1.2's byte for byte
same_top = cmp $(1) $(CLUSTER_FLOW_BUILD)/final.def > /dev/null 2>&1 || \
  { echo "eco cluster: $(1) differs from $(CLUSTER_FLOW_BUILD)/final.def"; false; }

$(ECO_CLUSTER_BUILD)/final.def $(ECO_CLUSTER_BUILD)/final.v &: $(ECO_CLUSTER_BUILD)/final.sum
	$(call lay_out,flow/eco1/cluster.tcl,$(ECO_CLUSTER_BUILD)/final.log)
	@$(call same_top,$(ECO_CLUSTER_BUILD)/final.def) || { rm -f $(ECO_CLUSTER_BUILD)/final.def; exit 1; }
	@echo "eco cluster: the top's DEF is release 1.2's byte for byte"

# bad input: the top's DEF with one cell moved by one site
.PHONY: test-eco1-cluster
test-eco1-cluster: $(ECO_CLUSTER_BUILD)/final.def
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \) / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } \
	  done = 1 } { print }' \
	  $(ECO_CLUSTER_BUILD)/final.def > $(ECO_BUILD)/moved_top.def
	@if $(call same_top,$(ECO_BUILD)/moved_top.def); then echo "eco cluster: a moved cell was not caught"; exit 1; fi
	@echo "eco cluster: a moved cell was caught"

$(ECO_CLUSTER_BUILD)/gds.sum: $(ECO_CLUSTER_BUILD)/final.def $(ECO_TILE_BUILD)/final.gds $(ECO_TILE_BUILD)/views/dm_tile.lef \
    $(TILE_LAYER_MAP) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) flow/lib/merge_gds.py FORCE
	$(call content_sum)

$(ECO_CLUSTER_BUILD)/final.gds: $(ECO_CLUSTER_BUILD)/gds.sum
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd design=dm_cluster -rd in_def=$(ECO_CLUSTER_BUILD)/final.def \
	  -rd out_gds=$@ -rd tech_file=$(TILE_LAYER_MAP) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(ECO_TILE_BUILD)/views/dm_tile.lef)" \
	  -rd cell_gds="$(TILE_CELL_GDS)" -rd macro_gds="$(ECO_TILE_BUILD)/final.gds" \
	  > $(ECO_CLUSTER_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_CLUSTER_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(ECO_CLUSTER_BUILD)/gds.log

# The new bench test against release 1.2's own RTL, where it must fail on the receive force order: the
# frozen rtl/ with the patched bench copy. The run passes only when the simulation fails on that check.
ECO_RELEASED_BUILD := $(ECO_BUILD)/released_rtl
ECO_RELEASED_FILES = $(TILE_RTL) $(ECO_BUILD)/tb/dm_ref_pkg.sv $(ECO_BUILD)/tb/dm_tile_tb.sv $(ACTIVITY_MODELS)

.PHONY: eco1-test-released-rtl
eco1-test-released-rtl: $(ECO_COPIES)
	@mkdir -p $(ECO_RELEASED_BUILD)
	@$(call simulate,dm_tile_tb,$(ECO_RELEASED_FILES),+test=rxforce_order,$(ECO_RELEASED_BUILD)/rxforce_order.log) || true
	@if grep -qx 'BENCH PASS' $(ECO_RELEASED_BUILD)/rxforce_order.log; then \
	  echo "force order test: passed on release 1.2's RTL"; exit 1; fi
	@grep -q '^BENCH FAIL' $(ECO_RELEASED_BUILD)/rxforce_order.log && \
	  grep -m 1 '^error: .*receive timing: ' $(ECO_RELEASED_BUILD)/rxforce_order.log || \
	  { tail -n 5 $(ECO_RELEASED_BUILD)/rxforce_order.log; echo "force order test: did not fail on the receive timing"; exit 1; }
	@echo "force order test: fails as it should on release 1.2's RTL"

# The ECO tile's timing views against release 1.2's, corner by corner: every arc within 2 ps, and the arcs of
# rx_bits_ready, which reaches the changed decode in the same cycle, within 20 ps and listed.
LIBERTY_TOLERANCE_PS := 2
LIBERTY_CONE_PINS := rx_bits_ready
LIBERTY_CONE_TOLERANCE_PS := 20
compare_liberty = $(PYTHON) scripts/compare_liberty.py \
  $(foreach corner,$(TILE_CORNERS),--pair $(1)/dm_tile_$(corner).lib $(2)/dm_tile_$(corner).lib) \
  --tolerance-ps $(LIBERTY_TOLERANCE_PS) $(addprefix --cone-pin ,$(LIBERTY_CONE_PINS)) \
  --cone-tolerance-ps $(LIBERTY_CONE_TOLERANCE_PS)

.PHONY: compare-liberty-eco1 test-compare-liberty-eco1
compare-liberty-eco1: $(ECO_TILE_VIEWS)
	$(call compare_liberty,$(or $(RELEASE_BUILD),$(BUILD))/dm_tile/views,$(ECO_TILE_BUILD)/views)

# bad input: one setup value of cfg_rx_force 3 ps later in a copy of the ECO's SS view
test-compare-liberty-eco1: $(ECO_TILE_VIEWS)
	@mkdir -p $(ECO_BUILD)/liberty_test
	cp $(ECO_TILE_BUILD)/views/dm_tile_TT.lib $(ECO_TILE_BUILD)/views/dm_tile_FF.lib $(ECO_BUILD)/liberty_test/
	awk '/pin\("cfg_rx_force"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 } \
	  setup && !done && match($$0, /values\("[-0-9.]+/) { \
	    value = substr($$0, RSTART + 8, RLENGTH - 8) + 3; $$0 = substr($$0, 1, RSTART + 7) value substr($$0, RSTART + RLENGTH); \
	    done = 1 } { print }' \
	  $(ECO_TILE_BUILD)/views/dm_tile_SS.lib > $(ECO_BUILD)/liberty_test/dm_tile_SS.lib
	@if cmp -s $(ECO_TILE_BUILD)/views/dm_tile_SS.lib $(ECO_BUILD)/liberty_test/dm_tile_SS.lib; then \
	  echo "liberty comparison: the bad view is the ECO's own"; exit 1; fi
	@status=0; $(call compare_liberty,$(ECO_TILE_BUILD)/views,$(ECO_BUILD)/liberty_test) \
	  > $(ECO_BUILD)/liberty_test/compare.log 2>&1 || status=$$?; \
	  if [ $$status != 1 ] || ! grep -q '^liberty: cfg_rx_force from clk setup_rising' $(ECO_BUILD)/liberty_test/compare.log; then \
	    cat $(ECO_BUILD)/liberty_test/compare.log; echo "liberty comparison: the changed arc was not caught"; exit 1; fi
	@grep '^liberty: ' $(ECO_BUILD)/liberty_test/compare.log
	@echo "liberty comparison: the changed arc was caught"

# The cluster bench's miss run on release 1.3's RTL with a monitor of each tile's forces: how many meet a
# second stage in the cycle after the pulse, which the cluster is not expected to present.
.PHONY: eco1-cluster-forces
eco1-cluster-forces: $(ECO_COPIES)
	@mkdir -p $(ECO_BUILD)/cluster_forces
	$(call simulate,dm_cluster_tb --top dm_cluster_force_monitor,$(ECO_CLUSTER_RTL) $(ECO_BUILD)/tb/dm_ref_pkg.sv \
	  $(ECO_BUILD)/tb/dm_cluster_tb.sv $(ECO_BUILD)/tb/dm_cluster_force_monitor.sv $(ACTIVITY_MODELS),+test=miss,\
	  $(ECO_BUILD)/cluster_forces/miss.log) || { tail -n 20 $(ECO_BUILD)/cluster_forces/miss.log; exit 1; }
	@grep -qx 'BENCH PASS' $(ECO_BUILD)/cluster_forces/miss.log || \
	  { tail -n 20 $(ECO_BUILD)/cluster_forces/miss.log; echo "cluster forces: the miss run failed"; exit 1; }
	@grep '^force monitor: [0-9]* tile forces' $(ECO_BUILD)/cluster_forces/miss.log
