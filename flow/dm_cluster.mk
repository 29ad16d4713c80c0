CLUSTER_FLOW_BUILD ?= $(BUILD)/dm_cluster
CLUSTER_FLOW_NETLIST ?= $(CLUSTER_FLOW_BUILD)/synth/dm_cluster.v
CLUSTER_FLOW_SDC ?= constraints/dm_cluster.func.sdc
CLUSTER_MODE_SDC := $(sort $(wildcard constraints/dm_cluster.*.sdc))
CLUSTER_TILE_LEF ?= $(TILE_BUILD)/views/dm_tile.lef
CLUSTER_TILE_LIB_SS ?= $(TILE_BUILD)/views/dm_tile_SS.lib
CLUSTER_TILE_LIB_FF ?= $(TILE_BUILD)/views/dm_tile_FF.lib
CLUSTER_FLOW := $(sort $(wildcard flow/lib/*.tcl)) flow/dm_cluster/setup.tcl $(LAYOUT_HOOKS)
CLUSTER_THREADS ?= 4
CLUSTER_LAYOUT_SETTINGS := $(FLAVOURS) $(KIT_DONT_USE)
PYTHON ?= python3

.PHONY: floorplan-cluster place-cluster clock-cluster route-cluster balance-cluster eco-cluster final-cluster gds-cluster bumps-cluster \
  check-floorplan test-check-floorplan clean-cluster
floorplan-cluster: $(CLUSTER_FLOW_BUILD)/floorplan.odb
place-cluster: $(CLUSTER_FLOW_BUILD)/place.odb
clock-cluster: $(CLUSTER_FLOW_BUILD)/clock.odb
route-cluster: $(CLUSTER_FLOW_BUILD)/route.odb
balance-cluster: $(CLUSTER_FLOW_BUILD)/balance.odb
eco-cluster: $(CLUSTER_FLOW_BUILD)/eco.odb
final-cluster: $(CLUSTER_FLOW_BUILD)/final.def
gds-cluster: $(CLUSTER_FLOW_BUILD)/final.gds
bumps-cluster: $(CLUSTER_FLOW_BUILD)/bumps.csv

# settings of every layout stage
$(CLUSTER_FLOW_BUILD)/%: THREADS := $(CLUSTER_THREADS)
$(CLUSTER_FLOW_BUILD)/%: export FLOW_BUILD := $(CLUSTER_FLOW_BUILD)
$(CLUSTER_FLOW_BUILD)/%: export FLOW_NETLIST := $(CLUSTER_FLOW_NETLIST)
$(CLUSTER_FLOW_BUILD)/%: export FLOW_SDC := $(CLUSTER_FLOW_SDC)
$(CLUSTER_FLOW_BUILD)/%: export FLOW_SCAN_FREE := 1
$(CLUSTER_FLOW_BUILD)/%: export TILE_LEF := $(CLUSTER_TILE_LEF)
$(CLUSTER_FLOW_BUILD)/%: export TILE_LIB_SS := $(CLUSTER_TILE_LIB_SS)
$(CLUSTER_FLOW_BUILD)/%: export TILE_LIB_FF := $(CLUSTER_TILE_LIB_FF)

# floorplan: L outline, tiles, regions beside them, scan flops, pins, taps and grid
$(CLUSTER_FLOW_BUILD)/floorplan.sum: $(CLUSTER_FLOW_NETLIST) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIB_SS) \
    $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/scan/swap.tcl flow/dm_cluster/floorplan.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/floorplan.odb: $(CLUSTER_FLOW_BUILD)/floorplan.sum
	$(call lay_out,flow/dm_cluster/floorplan.tcl,$(CLUSTER_FLOW_BUILD)/floorplan.log)

# placement: global placement around the tiles, scan chains, repair and legal placement
$(CLUSTER_FLOW_BUILD)/place.sum: $(CLUSTER_FLOW_BUILD)/floorplan.odb $(CLUSTER_TILE_LIB_SS) $(CLUSTER_MODE_SDC) \
    $(CLUSTER_FLOW) flow/scan/stitch.tcl flow/clone_gates.tcl flow/dm_cluster/place.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/place.odb: $(CLUSTER_FLOW_BUILD)/place.sum
	$(call lay_out,flow/dm_cluster/place.tcl,$(CLUSTER_FLOW_BUILD)/place.log)

# clock tree and timing repair behind it
$(CLUSTER_FLOW_BUILD)/clock.sum: $(CLUSTER_FLOW_BUILD)/place.odb $(CLUSTER_TILE_LIB_SS) $(CLUSTER_TILE_LIB_FF) \
    $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/scan/restitch.tcl flow/dm_cluster/clock.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/clock.odb: $(CLUSTER_FLOW_BUILD)/clock.sum
	$(call lay_out,flow/dm_cluster/clock.tcl,$(CLUSTER_FLOW_BUILD)/clock.log)

# routing: global route and its repair, detailed route
$(CLUSTER_FLOW_BUILD)/route.sum: $(CLUSTER_FLOW_BUILD)/clock.odb $(CLUSTER_TILE_LIB_SS) $(CLUSTER_TILE_LIB_FF) \
    $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/dm_cluster/route.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/route.odb: $(CLUSTER_FLOW_BUILD)/route.sum
	$(call lay_out,flow/dm_cluster/route.tcl,$(CLUSTER_FLOW_BUILD)/route.log)

# leaf balancing on the routed tree, in rounds that are each placed, routed and extracted
$(CLUSTER_FLOW_BUILD)/balance.sum: $(CLUSTER_FLOW_BUILD)/route.odb $(CLUSTER_TILE_LIB_SS) $(CLUSTER_MODE_SDC) \
    $(CLUSTER_FLOW) flow/skew.tcl flow/balance_leaves.tcl flow/dm_cluster/balance.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/balance.odb: $(CLUSTER_FLOW_BUILD)/balance.sum
	$(call lay_out,flow/dm_cluster/balance.tcl,$(CLUSTER_FLOW_BUILD)/balance.log)
	@grep '^leaf balance: \(round\|worst\)' $(CLUSTER_FLOW_BUILD)/balance.log

# ECO on extracted wires: slew, setup and hold repair, incremental global and detailed route
$(CLUSTER_FLOW_BUILD)/eco.sum: $(CLUSTER_FLOW_BUILD)/balance.odb $(CLUSTER_TILE_LIB_SS) $(CLUSTER_TILE_LIB_FF) \
    $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/dm_cluster/eco.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/eco.odb $(CLUSTER_FLOW_BUILD)/eco.def &: $(CLUSTER_FLOW_BUILD)/eco.sum
	$(call lay_out,flow/dm_cluster/eco.tcl,$(CLUSTER_FLOW_BUILD)/eco.log)
	@grep '^eco_summary:' $(CLUSTER_FLOW_BUILD)/eco.log

# via count by cut layer and single-cut share of the routed top, tiles not included, after the ECO stage
.PHONY: vias-cluster
vias-cluster: $(CLUSTER_FLOW_BUILD)/reports/eco.vias.txt

$(CLUSTER_FLOW_BUILD)/reports/eco.vias.txt: export VIA_STAGE := eco
$(CLUSTER_FLOW_BUILD)/reports/eco.vias.txt: $(CLUSTER_FLOW_BUILD)/eco.odb flow/via_report.tcl $(CLUSTER_FLOW)
	$(call lay_out,flow/via_report.tcl,$(CLUSTER_FLOW_BUILD)/vias.log)
	@cat $@

# fill, supplies, final database, DEF and netlist
$(CLUSTER_FLOW_BUILD)/final.sum: $(CLUSTER_FLOW_BUILD)/eco.odb $(CLUSTER_TILE_LIB_SS) $(CLUSTER_TILE_LIB_FF) \
    $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/dm_cluster/finish.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS))

$(CLUSTER_FLOW_BUILD)/final.odb $(CLUSTER_FLOW_BUILD)/final.def $(CLUSTER_FLOW_BUILD)/final.v &: \
    $(CLUSTER_FLOW_BUILD)/final.sum
	$(call lay_out,flow/dm_cluster/finish.tcl,$(CLUSTER_FLOW_BUILD)/finish.log)

# layout stream, the tile's own GDS as its layout
CLUSTER_TILE_GDS ?= $(TILE_BUILD)/final.gds

$(CLUSTER_FLOW_BUILD)/gds.sum: $(CLUSTER_FLOW_BUILD)/final.def $(CLUSTER_TILE_GDS) $(CLUSTER_TILE_LEF) $(TILE_LAYER_MAP) \
    $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) flow/lib/merge_gds.py FORCE
	$(call content_sum)

$(CLUSTER_FLOW_BUILD)/final.gds: $(CLUSTER_FLOW_BUILD)/gds.sum
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd design=dm_cluster -rd in_def=$(CLUSTER_FLOW_BUILD)/final.def \
	  -rd out_gds=$@ -rd tech_file=$(TILE_LAYER_MAP) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(CLUSTER_TILE_LEF))" \
	  -rd cell_gds="$(TILE_CELL_GDS)" -rd macro_gds="$(CLUSTER_TILE_GDS)" \
	  > $(CLUSTER_FLOW_BUILD)/gds.log 2>&1 || { tail -n 20 $(CLUSTER_FLOW_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(CLUSTER_FLOW_BUILD)/gds.log

# bump assignment, a view for the package, and the feed points under the bumps for sign-off's drop analysis,
# which are kept in the repository
CLUSTER_SOURCES := signoff/dm_cluster.sources.toml

$(CLUSTER_FLOW_BUILD)/bumps.csv: $(CLUSTER_FLOW_BUILD)/floorplan.odb $(CLUSTER_TILE_LEF) scripts/bump_table.py \
    scripts/check_floorplan.py
	$(PYTHON) scripts/bump_table.py --def $(CLUSTER_FLOW_BUILD)/floorplan.def --lef $(CLUSTER_TILE_LEF) \
	  --settings flow/dm_cluster/setup.tcl --output $@ --sources $(CLUSTER_SOURCES)

# floorplan rules of both levels, on the placed layouts, with the outlines, pins and tile slots of release 1.0
FLOORPLAN_REFERENCE := signoff/release-1.0.floorplan.json

check-floorplan: $(CLUSTER_FLOW_BUILD)/place.odb $(TILE_BUILD)/place.odb $(FLOORPLAN_REFERENCE)
	$(PYTHON) scripts/check_floorplan.py \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(CLUSTER_TILE_LEF) \
	  --tile-floorplan $(TILE_BUILD)/floorplan.def --tile-def $(TILE_BUILD)/place.def \
	  --tile-chains $(TILE_BUILD)/reports/scan_chains.txt --tile-flow flow/dm_tile \
	  --cluster-def $(CLUSTER_FLOW_BUILD)/place.def --cluster-flow flow/dm_cluster \
	  --reference $(FLOORPLAN_REFERENCE)

test-check-floorplan:
	$(PYTHON) -m unittest tests/test_check_floorplan.py

# The reference is committed and taken again only on request, from the placed layouts of the build folder given
# (make floorplan-reference REFERENCE_BUILD=...), which must hold the release that REFERENCE_RELEASE names.
REFERENCE_RELEASE ?= release 1.0, commit f9d7958

.PHONY: floorplan-reference
floorplan-reference:
	$(if $(REFERENCE_BUILD),,$(error floorplan-reference: set REFERENCE_BUILD to a build folder of $(REFERENCE_RELEASE)))
	$(PYTHON) scripts/floorplan_reference.py --tile-def $(REFERENCE_BUILD)/dm_tile/place.def \
	  --cluster-def $(REFERENCE_BUILD)/dm_cluster/place.def --release "$(REFERENCE_RELEASE)" \
	  --output $(FLOORPLAN_REFERENCE)

clean-cluster:
	rm -rf $(CLUSTER_FLOW_BUILD)/reports $(CLUSTER_FLOW_BUILD)/bumps.csv \
	  $(foreach stage,floorplan place clock route balance eco final, \
	    $(CLUSTER_FLOW_BUILD)/$(stage).odb $(CLUSTER_FLOW_BUILD)/$(stage).def $(CLUSTER_FLOW_BUILD)/$(stage).sum \
	    $(CLUSTER_FLOW_BUILD)/$(stage).log) \
	  $(CLUSTER_FLOW_BUILD)/global_place.odb $(CLUSTER_FLOW_BUILD)/place.v $(CLUSTER_FLOW_BUILD)/global_route.odb \
	  $(CLUSTER_FLOW_BUILD)/finish.log $(CLUSTER_FLOW_BUILD)/final.v $(CLUSTER_FLOW_BUILD)/final.gds \
	  $(CLUSTER_FLOW_BUILD)/gds.sum $(CLUSTER_FLOW_BUILD)/gds.log
