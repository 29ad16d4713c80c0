# Release 1.6, the configuration handshake across resets: a functional ECO of release 1.5's routed top, with
# release 1.4's tile unchanged.
ECO4_BUILD := $(BUILD)/eco4
ECO4_CLUSTER_BUILD := $(ECO4_BUILD)/dm_cluster

# release 1.5's sources with the handshake's patch and the cluster bench's reset tests
ECO4_RTL_PATCH := eco/config_resets.rtl.patch
ECO4_TB_PATCH := eco/config_resets.tb.patch
ECO4_COPIES := $(addprefix $(ECO4_BUILD)/,$(ECO_SOURCES))
ECO4_CLUSTER_RTL := $(addprefix $(ECO4_BUILD)/,rtl/dm_pkg.sv $(filter-out rtl/dm_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco4-sources
eco4-sources: $(ECO4_COPIES)

$(ECO4_BUILD)/sources.sum: $(ECO3_COPIES) $(ECO4_RTL_PATCH) $(wildcard $(ECO4_TB_PATCH)) FORCE
	$(call content_sum,)

$(ECO4_COPIES) &: $(ECO4_BUILD)/sources.sum
	rm -rf $(ECO4_BUILD)/rtl $(ECO4_BUILD)/tb
	mkdir -p $(ECO4_BUILD)
	cp -r $(ECO3_BUILD)/rtl $(ECO3_BUILD)/tb $(ECO4_BUILD)/
	patch -p1 --no-backup-if-mismatch -d $(ECO4_BUILD) < $(ECO4_RTL_PATCH)
	$(if $(wildcard $(ECO4_TB_PATCH)),patch -p1 --no-backup-if-mismatch -d $(ECO4_BUILD) < $(ECO4_TB_PATCH))
	touch $(ECO4_COPIES)

# The signed layouts: release 1.4's tile, release 1.6's top and the cluster's GDS with that tile in every slot.
# SIGNED_TOP_BUILD=$(ECO3_CLUSTER_BUILD) on make's command line takes the own checks, sign-off and the hand-off
# back to release 1.5, SIGNED_TOP_BUILD=$(CLUSTER_FLOW_BUILD) to release 1.4, SIGNED_TILE_BUILD=$(ECO_TILE_BUILD)
# to release 1.3 and SIGNED_TILE_BUILD=$(TILE_BUILD) to release 1.2, each with folders of its own. Releases 1.2 to
# 1.4 carry release 1.2's top.
SIGNED_TILE_BUILD ?= $(ECO2_TILE_BUILD)
signed_release = $(filter $(abspath $(1)),$(abspath $(SIGNED_TILE_BUILD)))
SIGNED_TOP_BUILD ?= $(if $(call signed_release,$(ECO2_TILE_BUILD)),$(ECO4_CLUSTER_BUILD),$(CLUSTER_FLOW_BUILD))
signed_top = $(filter $(abspath $(1)),$(abspath $(SIGNED_TOP_BUILD)))
SIGNED_SUFFIX := $(strip $(if $(call signed_release,$(ECO2_TILE_BUILD)),\
  $(if $(call signed_top,$(ECO4_CLUSTER_BUILD)),_eco4,$(if $(call signed_top,$(ECO3_CLUSTER_BUILD)),_eco3,_eco2)),\
  $(if $(call signed_release,$(ECO_TILE_BUILD)),_eco1)))
SIGNED_CLUSTER_BUILD := $(strip $(if $(filter _eco4,$(SIGNED_SUFFIX)),$(ECO4_CLUSTER_BUILD),\
  $(if $(filter _eco3,$(SIGNED_SUFFIX)),$(ECO3_CLUSTER_BUILD),\
  $(if $(filter _eco2,$(SIGNED_SUFFIX)),$(ECO2_CLUSTER_BUILD),\
  $(if $(filter _eco1,$(SIGNED_SUFFIX)),$(ECO_CLUSTER_BUILD),$(CLUSTER_FLOW_BUILD))))))
SIGNED_CLUSTER_GDS ?= $(SIGNED_CLUSTER_BUILD)/final.gds
SIGNED_ROOT := $(strip $(if $(filter _eco4,$(SIGNED_SUFFIX)),$(ECO4_BUILD)/,$(if $(filter _eco3,$(SIGNED_SUFFIX)),$(ECO3_BUILD)/,\
  $(if $(filter _eco2,$(SIGNED_SUFFIX)),$(ECO2_BUILD)/,$(if $(SIGNED_SUFFIX),$(ECO_BUILD)/)))))
SIGNED_CLUSTER_RTL ?= $(if $(filter _eco4,$(SIGNED_SUFFIX)),$(ECO4_CLUSTER_RTL),\
  $(if $(filter _eco3,$(SIGNED_SUFFIX)),$(ECO3_CLUSTER_RTL),$(ECO_CLUSTER_RTL)))
SIGNED_TILE_RTL ?= $(ECO_TILE_RTL)
# the releases whose top is an ECO of its own, and those that carry release 1.4's tile
SIGNED_TOP_ECO := $(filter _eco3 _eco4,$(SIGNED_SUFFIX))
SIGNED_TILE_ECO2 := $(filter _eco2 _eco3 _eco4,$(SIGNED_SUFFIX))

# the patched top's synthesis, with release 1.2's settings, tile view and activity: the reference for equivalence
ECO4_SYNTH := $(ECO4_CLUSTER_BUILD)/synth
ECO4_CLUSTER_NETLIST := $(ECO4_SYNTH)/dm_cluster.v

.PHONY: eco4-synth-cluster
eco4-synth-cluster: $(ECO4_CLUSTER_NETLIST)

$(ECO4_CLUSTER_BUILD)/synth.sum: $(ECO4_CLUSTER_RTL) $(CLUSTER_MODE_SDC) $(CLUSTER_TILE_LIB_SS) $(CLUSTER_ACTIVITY) tools/synth.tcl \
    tools/tools.mk FORCE
	$(call content_sum,$(CLUSTER_SYNTH_SETTINGS))

$(ECO4_CLUSTER_NETLIST): export DESIGN := dm_cluster
$(ECO4_CLUSTER_NETLIST): export SYNTH_RTL = $(ECO4_CLUSTER_RTL)
$(ECO4_CLUSTER_NETLIST): export SYNTH_SDC := $(CLUSTER_FLOW_SDC)
$(ECO4_CLUSTER_NETLIST): export SYNTH_LIBS := $(KIT_LIBS_SS) $(CLUSTER_TILE_LIB_SS)
$(ECO4_CLUSTER_NETLIST): export SYNTH_ACTIVITY := $(CLUSTER_ACTIVITY)
$(ECO4_CLUSTER_NETLIST): export SYNTH_ACTIVITY_SCOPE := dm_cluster_tb/dut
$(ECO4_CLUSTER_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(ECO4_CLUSTER_NETLIST): export SYNTH_BLACKBOXES := dm_tile
$(ECO4_CLUSTER_NETLIST): export SYNTH_REPORTS := $(ECO4_SYNTH)/reports
$(ECO4_CLUSTER_NETLIST): export SYNTH_STAGES := $(ECO4_SYNTH)/stages
$(ECO4_CLUSTER_NETLIST): export SYNTH_HINTS := $(ECO4_SYNTH)/hints
$(ECO4_CLUSTER_NETLIST): export SYNTH_NETLIST := $(ECO4_CLUSTER_NETLIST)
$(ECO4_CLUSTER_NETLIST): $(ECO4_CLUSTER_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(ECO4_SYNTH)/synth.log)

# The ECO on release 1.5's final top: two pins reconnected and their nets routed again, no cell added or moved,
# then extraction, timed with release 1.4's tile views
ECO4_START := $(ECO3_CLUSTER_BUILD)/final.odb
ECO4_CLUSTER_TARGETS := $(ECO4_CLUSTER_BUILD)/% eco4-cluster
$(ECO4_CLUSTER_TARGETS): export FLOW_BUILD := $(ECO4_CLUSTER_BUILD)
$(ECO4_CLUSTER_TARGETS): export FLOW_SDC := $(CLUSTER_FLOW_SDC)
$(ECO4_CLUSTER_TARGETS): export ECO_START := $(ECO4_START)
$(ECO4_CLUSTER_TARGETS): export TILE_LIB_SS := $(ECO2_TILE_BUILD)/views/dm_tile_SS.lib
$(ECO4_CLUSTER_TARGETS): export TILE_LIB_FF := $(ECO2_TILE_BUILD)/views/dm_tile_FF.lib
$(ECO4_CLUSTER_TARGETS): export ROUTE_THREADS := $(ECO_ROUTE_THREADS)

.PHONY: eco4-cluster
eco4-cluster: $(ECO4_CLUSTER_BUILD)/final.def

$(ECO4_CLUSTER_BUILD)/eco.sum: $(ECO4_START) $(ECO3_TILE_LIBS) $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/eco3/edit.tcl \
    flow/eco4/handshake.tcl flow/eco4/cluster.tcl FORCE
	$(call content_sum,$(CLUSTER_LAYOUT_SETTINGS) $(ECO_ROUTE_THREADS))

$(ECO4_CLUSTER_BUILD)/final.odb $(ECO4_CLUSTER_BUILD)/final.def $(ECO4_CLUSTER_BUILD)/final.v \
    $(ECO4_CLUSTER_BUILD)/final.spef &: $(ECO4_CLUSTER_BUILD)/eco.sum
	$(call lay_out,flow/eco4/cluster.tcl,$(ECO4_CLUSTER_BUILD)/eco.log)
	@grep '^eco_cells:\|^eco_summary:\|^eco4_\|^eco3: ' $(ECO4_CLUSTER_BUILD)/eco.log

# equivalence of the routed top with the patched RTL, the tiles as black boxes and scan_en at 0
ECO4_EQUIV := $(ECO4_CLUSTER_BUILD)/equiv

.PHONY: eco4-equiv-cluster
eco4-equiv-cluster: $(ECO4_EQUIV)/equiv.pass

$(ECO4_EQUIV)/equiv.sum: $(ECO4_CLUSTER_BUILD)/final.v $(ECO4_CLUSTER_NETLIST) $(ECO4_CLUSTER_RTL) $(wildcard tools/equiv*) \
    tools/drop_ports.py tools/tools.mk FORCE
	$(call content_sum,$(FLAVOURS) $(EQUIV_BUDGET_S))

$(ECO4_EQUIV)/equiv.pass: export EQUIV_TOP := dm_cluster
$(ECO4_EQUIV)/equiv.pass: export EQUIV_RTL = $(ECO4_CLUSTER_RTL)
$(ECO4_EQUIV)/equiv.pass: export EQUIV_LIBS := $(KIT_LIBS_SS)
$(ECO4_EQUIV)/equiv.pass: export EQUIV_BLACKBOXES := dm_tile
$(ECO4_EQUIV)/equiv.pass: export EQUIV_NETLIST := $(ECO4_CLUSTER_BUILD)/final.v
$(ECO4_EQUIV)/equiv.pass: export EQUIV_HINTS := $(ECO4_SYNTH)/hints
$(ECO4_EQUIV)/equiv.pass: export EQUIV_REMOVED_PORTS := $(ECO3_EQUIV_REMOVED_PORTS)
$(ECO4_EQUIV)/equiv.pass: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
$(ECO4_EQUIV)/equiv.pass: $(ECO4_EQUIV)/equiv.sum
	$(call prove_equal,$(ECO4_EQUIV),tools/equiv_cluster.yaml.in,$(ECO4_EQUIV)/equiv.log)
	@touch $@

# the top's stream with release 1.4's tile
$(ECO4_CLUSTER_BUILD)/gds.sum: $(ECO4_CLUSTER_BUILD)/final.def $(ECO2_TILE_BUILD)/final.gds $(ECO2_TILE_BUILD)/views/dm_tile.lef \
    $(TILE_LAYER_MAP) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) flow/lib/merge_gds.py FORCE
	$(call content_sum)

$(ECO4_CLUSTER_BUILD)/final.gds: $(ECO4_CLUSTER_BUILD)/gds.sum
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd design=dm_cluster -rd in_def=$(ECO4_CLUSTER_BUILD)/final.def \
	  -rd out_gds=$@ -rd tech_file=$(TILE_LAYER_MAP) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(ECO2_TILE_BUILD)/views/dm_tile.lef)" \
	  -rd cell_gds="$(TILE_CELL_GDS)" -rd macro_gds="$(ECO2_TILE_BUILD)/final.gds" \
	  > $(ECO4_CLUSTER_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO4_CLUSTER_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(ECO4_CLUSTER_BUILD)/gds.log

# bad input: release 1.5's routed top against the patched RTL, which must be found different
ECO4_EQUIV_BAD := $(ECO4_CLUSTER_BUILD)/equiv_release15

.PHONY: test-eco4-equiv-cluster
test-eco4-equiv-cluster: export EQUIV_TOP := dm_cluster
test-eco4-equiv-cluster: export EQUIV_RTL = $(ECO4_CLUSTER_RTL)
test-eco4-equiv-cluster: export EQUIV_LIBS := $(KIT_LIBS_SS)
test-eco4-equiv-cluster: export EQUIV_BLACKBOXES := dm_tile
test-eco4-equiv-cluster: export EQUIV_NETLIST := $(ECO3_CLUSTER_BUILD)/final.v
test-eco4-equiv-cluster: export EQUIV_HINTS := $(ECO4_SYNTH)/hints
test-eco4-equiv-cluster: export EQUIV_REMOVED_PORTS := $(ECO3_EQUIV_REMOVED_PORTS)
test-eco4-equiv-cluster: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
test-eco4-equiv-cluster: $(ECO3_CLUSTER_BUILD)/final.v $(ECO4_CLUSTER_NETLIST) $(ECO4_CLUSTER_RTL)
	@mkdir -p $(ECO4_EQUIV_BAD)
	@status=0; tools/equiv.sh $(ECO4_EQUIV_BAD) tools/equiv_cluster.yaml.in > $(ECO4_EQUIV_BAD)/equiv.log 2>&1 || status=$$?; \
	  tail -n 1 $(ECO4_EQUIV_BAD)/equiv.log; \
	  if [ $$status != 1 ]; then echo "equivalence: release 1.5's top was not found different (exit $$status)"; exit 1; fi
	@echo "equivalence: release 1.5's top differs from the patched RTL, as it should"
