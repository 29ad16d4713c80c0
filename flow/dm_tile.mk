TILE_BUILD := $(BUILD)/dm_tile
TILE_RTL ?= rtl/dm_pkg.sv rtl/dm_sync.sv rtl/dm_skid_buffer.sv $(sort $(wildcard rtl/dm_tx_*.sv rtl/dm_rx_*.sv)) \
  rtl/dm_carry_resolver.sv rtl/dm_split_table.sv rtl/dm_block_ctrl.sv rtl/dm_tile.sv
TILE_FLOW_SDC ?= constraints/dm_tile.func.sdc
TILE_SDC := $(sort constraints/dm_tile.func.sdc constraints/dm_tile.scan_shift.sdc constraints/dm_tile.ports.sdc $(TILE_FLOW_SDC))
TILE_FLOW := $(sort $(wildcard flow/lib/*.tcl)) flow/dm_tile/setup.tcl tools/tools.mk
TILE_NETLIST := $(TILE_BUILD)/synth/dm_tile.v
TILE_STAGES := $(TILE_BUILD)/synth/stages
TILE_HINTS := $(TILE_BUILD)/synth/hints
TILE_OUTLINE ?= flow/dm_tile/outline.tcl
TILE_CORNERS := SS TT FF
TILE_VIEWS := $(TILE_BUILD)/views/dm_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/dm_tile_$(corner).lib)

TILE_SYNTH_SETTINGS := $(FLAVOURS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_GATING_SETTINGS)
TILE_LAYOUT_SETTINGS := $(FLAVOURS) $(KIT_DONT_USE)

.PHONY: synth-tile outline-tile floorplan-tile place-tile views-tile clock-tile route-tile final-tile gds-tile \
  equiv-tile eco-tile clean-tile
synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE_BUILD)/floorplan.odb
place-tile: $(TILE_BUILD)/place.odb
views-tile: $(TILE_VIEWS)
clock-tile: $(TILE_BUILD)/clock.odb
route-tile: $(TILE_BUILD)/route.odb
eco-tile: $(TILE_BUILD)/eco.odb
final-tile: $(TILE_BUILD)/final.def
gds-tile: $(TILE_BUILD)/final.gds

# settings of every layout stage
TILE_LAYOUT_TARGETS := $(TILE_BUILD)/% $(TILE_OUTLINE) outline-tile
$(TILE_LAYOUT_TARGETS): export FLOW_BUILD := $(TILE_BUILD)
$(TILE_LAYOUT_TARGETS): export FLOW_NETLIST := $(TILE_NETLIST)
$(TILE_LAYOUT_TARGETS): export FLOW_SDC := $(TILE_FLOW_SDC)
$(TILE_LAYOUT_TARGETS): export FLOW_OUTLINE := $(TILE_OUTLINE)

# synthesis
$(TILE_BUILD)/synth.sum: $(TILE_RTL) $(TILE_SDC) $(TILE_ACTIVITY) tools/synth.tcl tools/tools.mk FORCE
	$(call content_sum,$(TILE_SYNTH_SETTINGS))

$(TILE_NETLIST): export DESIGN := dm_tile
$(TILE_NETLIST): export SYNTH_RTL := $(TILE_RTL)
$(TILE_NETLIST): export SYNTH_SDC := $(TILE_FLOW_SDC)
$(TILE_NETLIST): export SYNTH_LIBS := $(KIT_LIBS_SS)
$(TILE_NETLIST): export SYNTH_ACTIVITY := $(TILE_ACTIVITY)
$(TILE_NETLIST): export SYNTH_ACTIVITY_SCOPE := dm_tile_tb/dut
$(TILE_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(TILE_NETLIST): export SYNTH_BLACKBOXES := none
$(TILE_NETLIST): export SYNTH_REPORTS := $(TILE_BUILD)/synth/reports
$(TILE_NETLIST): export SYNTH_STAGES := $(TILE_STAGES)
$(TILE_NETLIST): export SYNTH_HINTS := $(TILE_HINTS)
$(TILE_NETLIST): export SYNTH_NETLIST := $(TILE_NETLIST)
$(TILE_NETLIST): $(TILE_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(TILE_BUILD)/synth/synth.log)

# outline, kept in the repository once made; outline-tile makes it anew from the present netlist
$(TILE_OUTLINE): | $(TILE_NETLIST)
	@mkdir -p $(TILE_BUILD)
	$(call lay_out,flow/dm_tile/sizing.tcl,$(TILE_BUILD)/sizing.log)

outline-tile: $(TILE_NETLIST)
	@mkdir -p $(TILE_BUILD)
	$(call lay_out,flow/dm_tile/sizing.tcl,$(TILE_BUILD)/sizing.log)
	@cat $(TILE_OUTLINE)

# floorplan: scan flops, outline, pins, taps and grid
$(TILE_BUILD)/floorplan.sum: $(TILE_NETLIST) $(TILE_OUTLINE) $(TILE_SDC) $(TILE_FLOW) flow/scan/swap.tcl \
    flow/dm_tile/floorplan.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.sum
	$(call lay_out,flow/dm_tile/floorplan.tcl,$(TILE_BUILD)/floorplan.log)

# placement: global placement, scan chains, repair and legal placement
$(TILE_BUILD)/place.sum: $(TILE_BUILD)/floorplan.odb $(TILE_SDC) $(TILE_FLOW) flow/scan/stitch.tcl \
    flow/clone_gates.tcl flow/dm_tile/place.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS))

$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.v &: $(TILE_BUILD)/place.sum
	$(call lay_out,flow/dm_tile/place.tcl,$(TILE_BUILD)/place.log)

# equivalence of the placed, stitched netlist with the RTL that the design record lists
TILE_EQUIV ?= $(TILE_BUILD)/equiv
TILE_EQUIV_NETLIST ?= $(TILE_BUILD)/place.v
TILE_EQUIV_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/dm_tile.json"))["files"])')
equiv-tile: $(TILE_EQUIV)/equiv.pass

$(TILE_EQUIV)/equiv.sum: $(TILE_EQUIV_NETLIST) $(TILE_NETLIST) $(TILE_EQUIV_RTL) designs/dm_tile.json \
    $(wildcard tools/equiv*) tools/drop_ports.py tools/tools.mk FORCE
	$(call content_sum,$(FLAVOURS) $(EQUIV_BUDGET_S))

$(TILE_EQUIV)/equiv.pass: export EQUIV_TOP := dm_tile
$(TILE_EQUIV)/equiv.pass: export EQUIV_RTL := $(TILE_EQUIV_RTL)
$(TILE_EQUIV)/equiv.pass: export EQUIV_LIBS := $(KIT_LIBS_SS)
$(TILE_EQUIV)/equiv.pass: export EQUIV_NETLIST := $(TILE_EQUIV_NETLIST)
$(TILE_EQUIV)/equiv.pass: export EQUIV_HINTS := $(TILE_HINTS)
$(TILE_EQUIV)/equiv.pass: export EQUIV_REMOVED_PORTS := scan_out
$(TILE_EQUIV)/equiv.pass: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
$(TILE_EQUIV)/equiv.pass: $(TILE_EQUIV)/equiv.sum
	$(call prove_equal,$(TILE_EQUIV),tools/equiv_tile.yaml.in,$(TILE_EQUIV)/equiv.log)
	@touch $@

# clock tree
$(TILE_BUILD)/clock.sum: $(TILE_BUILD)/place.odb $(TILE_SDC) $(TILE_FLOW) flow/dm_tile/clock.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS))

$(TILE_BUILD)/clock.odb: $(TILE_BUILD)/clock.sum
	$(call lay_out,flow/dm_tile/clock.tcl,$(TILE_BUILD)/clock.log)

# views of the tile with its clock tree: an abstract and one timing view for each corner, each in a session of its own
$(TILE_BUILD)/views.sum: $(TILE_BUILD)/clock.odb $(TILE_SDC) $(TILE_FLOW) flow/dm_tile/views.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS) $(TILE_CORNERS))

$(TILE_VIEWS) &: $(TILE_BUILD)/views.sum
	$(foreach corner,$(TILE_CORNERS), \
	  VIEW_CORNER=$(corner) $(call lay_out,flow/dm_tile/views.tcl,$(TILE_BUILD)/views_$(corner).log);)

# routing: global route and its repair, antennas and detailed route
$(TILE_BUILD)/route.sum: $(TILE_BUILD)/clock.odb $(TILE_SDC) $(TILE_FLOW) flow/dm_tile/route.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS))

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.sum
	$(call lay_out,flow/dm_tile/route.tcl,$(TILE_BUILD)/route.log)

# ECO on extracted wires: slew, setup and hold repair, incremental global and detailed route
$(TILE_BUILD)/eco.sum: $(TILE_BUILD)/route.odb $(TILE_SDC) $(TILE_FLOW) flow/dm_tile/eco.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS))

$(TILE_BUILD)/eco.odb $(TILE_BUILD)/eco.def &: $(TILE_BUILD)/eco.sum
	$(call lay_out,flow/dm_tile/eco.tcl,$(TILE_BUILD)/eco.log)
	@grep '^eco_summary:' $(TILE_BUILD)/eco.log

# via count by cut layer and single-cut share of the routed tile, after the ECO stage
.PHONY: vias-tile
vias-tile: $(TILE_BUILD)/reports/eco.vias.txt

$(TILE_BUILD)/reports/eco.vias.txt: export VIA_STAGE := eco
$(TILE_BUILD)/reports/eco.vias.txt: $(TILE_BUILD)/eco.odb flow/via_report.tcl $(TILE_FLOW)
	$(call lay_out,flow/via_report.tcl,$(TILE_BUILD)/vias.log)
	@cat $@

# fill, final database, DEF and netlist
$(TILE_BUILD)/final.sum: $(TILE_BUILD)/eco.odb $(TILE_SDC) $(TILE_FLOW) flow/dm_tile/finish.tcl FORCE
	$(call content_sum,$(TILE_LAYOUT_SETTINGS))

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v &: $(TILE_BUILD)/final.sum
	$(call lay_out,flow/dm_tile/finish.tcl,$(TILE_BUILD)/finish.log)

# layout stream: the final DEF with the kit's cell layouts, in KLayout with the platform's layer map
KLAYOUT ?= klayout
TILE_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
TILE_CELL_GDS := $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(kit_lef_$(flavour))_220121a.gds)

$(TILE_BUILD)/gds.sum: $(TILE_BUILD)/final.def $(TILE_LAYER_MAP) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) \
    flow/lib/merge_gds.py FORCE
	$(call content_sum)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.sum
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd design=dm_tile -rd in_def=$(TILE_BUILD)/final.def -rd out_gds=$@ \
	  -rd tech_file=$(TILE_LAYER_MAP) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd cell_gds="$(TILE_CELL_GDS)" \
	  > $(TILE_BUILD)/gds.log 2>&1 || { tail -n 20 $(TILE_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(TILE_BUILD)/gds.log

clean-tile:
	rm -rf $(TILE_BUILD)
