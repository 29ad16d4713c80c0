# hand-off views of both levels, gathered under one folder for chip integration
HANDOFF := $(BUILD)/handoff$(SIGNED_SUFFIX)
HANDOFF_WORK := $(BUILD)/handoff_work$(SIGNED_SUFFIX)
HANDOFF_TILE_MODES := func scan_shift
HANDOFF_CLUSTER_MODES := func shaper_off scan_shift
HANDOFF_TILE_NETS := VDD VSS
HANDOFF_REGION_COUNT ?= 20

# The kit has one set of extraction rules, so each level's single SPEF stands for every library corner.
HANDOFF_RC_CORNERS := $(subst $() ,/,$(TILE_CORNERS))

.PHONY: handoff signoff signoff-base signoff-eco1 signoff-eco2 signoff-eco3 release release-base release-eco1 release-eco2 release-eco3

# $(call handoff_row,PATH,SOURCE,TARGET,LOG,CORNERS): one file of the folder, a committed file without target and log
handoff_row = $(strip $(1))|$(strip $(2))|$(or $(strip $(3)),-)|$(or $(strip $(4)),-)|$(or $(strip $(5)),-)

# the finish stages write the extracted parasitics beside their DEF, and the placement stages the chain reports
$(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.def ; @test -f $@
$(CLUSTER_FLOW_BUILD)/final.spef: $(CLUSTER_FLOW_BUILD)/final.def ; @test -f $@
$(TILE_BUILD)/reports/scan_chains.txt $(TILE_BUILD)/reports/scan_chains.order: $(TILE_BUILD)/place.odb ; @test -f $@
$(CLUSTER_FLOW_BUILD)/reports/scan_chains.txt $(CLUSTER_FLOW_BUILD)/reports/scan_chains.order: \
    $(CLUSTER_FLOW_BUILD)/place.odb ; @test -f $@

# $(call signed_target,TARGET,FILE): release 1.2's make target of a signed file, or for the ECO's the file itself
signed_target = $(if $(SIGNED_SUFFIX),$(2),$(1))

# tile, the signed layout with the chain report that goes with it: release 1.2's for releases 1.2 and 1.3, and
# the second ECO's own for release 1.4
HANDOFF_TILE_FINISH_LOG := $(SIGNED_TILE_BUILD)/$(if $(SIGNED_SUFFIX),eco,finish).log
HANDOFF_TILE_ROWS := \
  $(call handoff_row,dm_tile/dm_tile.gds,$(SIGNED_TILE_BUILD)/final.gds,\
    $(call signed_target,gds-tile,$(SIGNED_TILE_BUILD)/final.gds),$(SIGNED_TILE_BUILD)/gds.log) \
  $(call handoff_row,dm_tile/dm_tile.v,$(SIGNED_TILE_BUILD)/final.v,\
    $(call signed_target,final-tile,$(SIGNED_TILE_BUILD)/final.v),$(HANDOFF_TILE_FINISH_LOG)) \
  $(call handoff_row,dm_tile/dm_tile.spef,$(SIGNED_TILE_BUILD)/final.spef,\
    $(call signed_target,final-tile,$(SIGNED_TILE_BUILD)/final.spef),$(HANDOFF_TILE_FINISH_LOG),$(HANDOFF_RC_CORNERS)) \
  $(call handoff_row,dm_tile/dm_tile.lef,$(SIGNED_TILE_BUILD)/views/dm_tile.lef,\
    $(call signed_target,views-tile,$(SIGNED_TILE_BUILD)/views/dm_tile.lef),$(SIGNED_TILE_BUILD)/views_SS.log) \
  $(foreach corner,$(TILE_CORNERS),$(call handoff_row,dm_tile/dm_tile_$(corner).lib,\
    $(SIGNED_TILE_BUILD)/views/dm_tile_$(corner).lib,\
    $(call signed_target,views-tile,$(SIGNED_TILE_BUILD)/views/dm_tile_$(corner).lib),\
    $(SIGNED_TILE_BUILD)/views_$(corner).log,$(corner))) \
  $(foreach kind,txt order,$(call handoff_row,dm_tile/dm_tile.scan_chains.$(kind),$(SCAN_TILE_CHAINS).$(kind),\
    $(if $(SIGNED_TILE_ECO2),$(SCAN_TILE_CHAINS).$(kind),place-tile),\
    $(if $(SIGNED_TILE_ECO2),$(SIGNED_TILE_BUILD)/eco.log,$(TILE_BUILD)/place.log)))

# cluster, its netlist with the tiles as instances, and with the ECO its GDS holding the ECO tile; the top is
# release 1.2's up to release 1.4 and the third ECO's from release 1.5
HANDOFF_CLUSTER_GDS := $(if $(SIGNED_SUFFIX),$(SIGNED_CLUSTER_GDS),$(CLUSTER_FLOW_BUILD)/final.gds)
HANDOFF_CLUSTER_GDS_LOG := $(SIGNED_CLUSTER_BUILD)/gds.log
signed_top_target = $(if $(SIGNED_TOP_ECO),$(1),final-cluster)
HANDOFF_TOP_LOG := $(if $(SIGNED_TOP_ECO),$(SIGNED_TOP_BUILD)/eco.log,$(CLUSTER_FLOW_BUILD)/finish.log)
HANDOFF_CLUSTER_ROWS := \
  $(call handoff_row,dm_cluster/dm_cluster.gds,$(HANDOFF_CLUSTER_GDS),\
    $(call signed_target,gds-cluster,$(HANDOFF_CLUSTER_GDS)),$(HANDOFF_CLUSTER_GDS_LOG)) \
  $(call handoff_row,dm_cluster/dm_cluster.v,$(SIGNED_TOP_BUILD)/final.v,\
    $(call signed_top_target,$(SIGNED_TOP_BUILD)/final.v),$(HANDOFF_TOP_LOG)) \
  $(call handoff_row,dm_cluster/dm_cluster.spef,$(SIGNED_TOP_BUILD)/final.spef,\
    $(call signed_top_target,$(SIGNED_TOP_BUILD)/final.spef),$(HANDOFF_TOP_LOG),$(HANDOFF_RC_CORNERS)) \
  $(call handoff_row,dm_cluster/dm_cluster.bumps.csv,$(HANDOFF_WORK)/bumps.csv,handoff,$(HANDOFF_WORK)/bumps.log) \
  $(foreach kind,txt order,$(call handoff_row,dm_cluster/dm_cluster.scan_chains.$(kind),\
    $(CLUSTER_FLOW_BUILD)/reports/scan_chains.$(kind),place-cluster,$(CLUSTER_FLOW_BUILD)/place.log)) \
  $(call handoff_row,dm_cluster/dm_cluster.scan_table.txt,$(SCAN_TABLE),$(SCAN_TABLE),$(SCAN_SIM_BUILD)/chains.log)

# constraints of every mode with the port budgets that they source, and the power intent
HANDOFF_SDC := $(foreach mode,$(HANDOFF_TILE_MODES) ports,constraints/dm_tile.$(mode).sdc) \
  $(foreach mode,$(HANDOFF_CLUSTER_MODES) ports,constraints/dm_cluster.$(mode).sdc)
HANDOFF_UPF := upf/dm_cluster.upf
HANDOFF_RUNS := $(sort runs/runs.rst runs/signoff.csv $(wildcard runs/*.rst runs/*.csv runs/*.txt))
HANDOFF_UNLISTED := $(filter-out $(HANDOFF_SDC) $(HANDOFF_UPF),$(wildcard constraints/*.sdc upf/*.upf))
HANDOFF_SOURCE_ROWS := $(foreach file,$(HANDOFF_SDC) $(HANDOFF_UPF) $(HANDOFF_RUNS),\
  $(call handoff_row,$(file),$(file)))

# drop maps of every rail at both levels, as pictures and as tables of their worst regions
HANDOFF_DROP_CLUSTER := $(IR_CORNER_BUILD)/dm_cluster
HANDOFF_DROP_TILE := $(IR_CORNER_BUILD)/dm_tile
HANDOFF_DROP_CLUSTER_LOG := $(HANDOFF_DROP_CLUSTER)/dm_cluster.log
HANDOFF_DROP_TILE_LOG := $(HANDOFF_DROP_TILE)/dm_tile.log
HANDOFF_REGIONS := $(foreach net,$(IR_CLUSTER_NETS),$(HANDOFF_WORK)/dm_cluster_$(net).regions.csv) \
  $(foreach net,$(HANDOFF_TILE_NETS),$(HANDOFF_WORK)/dm_tile_$(net).regions.csv)

HANDOFF_IR_ROWS := \
  $(call handoff_row,ir/dm_cluster.ir_drop.txt,$(HANDOFF_DROP_CLUSTER)/ir_drop.txt,check-ir,\
    $(HANDOFF_DROP_CLUSTER_LOG),$(IR_CORNER)) \
  $(call handoff_row,ir/dm_cluster.figures.txt,$(HANDOFF_DROP_CLUSTER)/dm_cluster.figures.txt,check-ir,\
    $(HANDOFF_DROP_CLUSTER_LOG),$(IR_CORNER)) \
  $(call handoff_row,ir/dm_tile.figures.txt,$(IR_TILE_FIGURES),check-ir,$(HANDOFF_DROP_TILE_LOG),$(IR_CORNER)) \
  $(foreach net,$(IR_CLUSTER_NETS), \
    $(call handoff_row,ir/dm_cluster_$(net).png,$(HANDOFF_DROP_CLUSTER)/dm_cluster_$(net).png,check-ir,\
      $(HANDOFF_DROP_CLUSTER_LOG),$(IR_CORNER)) \
    $(call handoff_row,ir/dm_cluster_$(net).regions.csv,$(HANDOFF_WORK)/dm_cluster_$(net).regions.csv,handoff,\
      $(HANDOFF_WORK)/regions.log,$(IR_CORNER))) \
  $(foreach net,$(HANDOFF_TILE_NETS), \
    $(call handoff_row,ir/dm_tile_$(net).png,$(HANDOFF_DROP_TILE)/dm_tile_$(net).png,check-ir,\
      $(HANDOFF_DROP_TILE_LOG),$(IR_CORNER)) \
    $(call handoff_row,ir/dm_tile_$(net).regions.csv,$(HANDOFF_WORK)/dm_tile_$(net).regions.csv,handoff,\
      $(HANDOFF_WORK)/regions.log,$(IR_CORNER)))

HANDOFF_ROWS := $(strip $(HANDOFF_TILE_ROWS) $(HANDOFF_CLUSTER_ROWS) $(HANDOFF_SOURCE_ROWS) $(HANDOFF_IR_ROWS))
HANDOFF_FILES := $(foreach row,$(HANDOFF_ROWS),$(word 2,$(subst |, ,$(row))))
# release 1.2's views first, then the signed layouts that are built from them
HANDOFF_BASE_VIEWS := $(filter $(TILE_BUILD)/% $(CLUSTER_FLOW_BUILD)/%,$(HANDOFF_FILES)) $(CLUSTER_FLOW_BUILD)/bumps.csv
HANDOFF_VIEWS := $(HANDOFF_BASE_VIEWS) \
  $(filter-out $(HANDOFF_BASE_VIEWS),$(filter $(SIGNED_TILE_BUILD)/% $(SIGNED_TOP_BUILD)/% $(HANDOFF_CLUSTER_GDS),\
    $(HANDOFF_FILES)))

# bump assignment with the feed points under each bump, from the bump table and the sign-off sources of one layout
$(HANDOFF_WORK)/bumps.csv: $(CLUSTER_FLOW_BUILD)/bumps.csv $(CLUSTER_SOURCES) scripts/handoff_manifest.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_manifest.py bumps --bumps $(CLUSTER_FLOW_BUILD)/bumps.csv --sources $(CLUSTER_SOURCES) \
	  --output $@ > $(HANDOFF_WORK)/bumps.log 2>&1 || { cat $(HANDOFF_WORK)/bumps.log; rm -f $@; exit 1; }
	@cat $(HANDOFF_WORK)/bumps.log

# The drop check runs in every sign-off and takes minutes, so the hand-off takes its maps as they are. A map
# older than the layout that it shows fails, and so does a missing one.
HANDOFF_IR_CLUSTER := $(HANDOFF_DROP_CLUSTER)/ir_drop.txt $(HANDOFF_DROP_CLUSTER)/dm_cluster.figures.txt \
  $(foreach net,$(IR_CLUSTER_NETS),\
    $(HANDOFF_DROP_CLUSTER)/dm_cluster_$(net).png $(HANDOFF_DROP_CLUSTER)/dm_cluster_$(net).csv)
HANDOFF_IR_TILE := $(IR_TILE_FIGURES) \
  $(foreach net,$(HANDOFF_TILE_NETS),$(HANDOFF_DROP_TILE)/dm_tile_$(net).png $(HANDOFF_DROP_TILE)/dm_tile_$(net).csv)
stale_map = if [ -f $@ ]; then echo "handoff: $@ is older than $?, so make check-ir first"; \
  else echo "handoff: no $@, which the drop analysis of make check-ir writes"; fi; exit 1

$(filter-out $(IR_TILE_FIGURES),$(HANDOFF_IR_TILE)): $(IR_TILE_DEF)
	@$(stale_map)

$(HANDOFF_IR_CLUSTER): $(IR_CLUSTER_DEF)
	@$(stale_map)

# $(call drop_regions,DESIGN,NET): the worst regions of one map into their table, the script's lines into the log
drop_regions = $(PYTHON) scripts/handoff_manifest.py regions --map $(IR_CORNER_BUILD)/$(1)/$(1)_$(2).csv \
  --figures $(IR_CORNER_BUILD)/$(1)/$(1).figures.txt --net $(2) --count $(HANDOFF_REGION_COUNT) \
  --output $(HANDOFF_WORK)/$(1)_$(2).regions.csv >> $(HANDOFF_WORK)/regions.log 2>&1

$(HANDOFF_REGIONS) &: $(HANDOFF_IR_CLUSTER) $(filter-out $(IR_TILE_FIGURES),$(HANDOFF_IR_TILE)) \
    scripts/handoff_manifest.py
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/regions.log $(HANDOFF_REGIONS)
	$(foreach net,$(IR_CLUSTER_NETS),$(call drop_regions,dm_cluster,$(net)) && ) \
	  $(foreach net,$(HANDOFF_TILE_NETS),$(call drop_regions,dm_tile,$(net)) && ) \
	  cat $(HANDOFF_WORK)/regions.log || { cat $(HANDOFF_WORK)/regions.log; exit 1; }

# the drop maps reach the hand-off through their tables, so that it never starts a drop analysis
handoff: $(filter-out $(IR_BUILD)/%,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	$(if $(HANDOFF_UNLISTED),$(error handoff: $(HANDOFF_UNLISTED) would be left out of the hand-off))
	@mkdir -p $(HANDOFF_WORK)
	@printf '%s\n' $(foreach row,$(HANDOFF_ROWS),'$(row)') > $(HANDOFF_WORK)/files.txt
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py folder --list $(HANDOFF_WORK)/files.txt --folder $(HANDOFF) --build $(BUILD)

# every level from RTL to GDS, the sign-off command on each, the project's own checks and the hand-off
# A failed sign-off stops the run, and an open verdict lists its pending rows. The hand-off comes last, so that it
# takes the drop maps of this run.
OWN_CHECKS := check-floorplan check-slvt check-clamps sim-isolation sim-reset-x sim-scan check-flat-timing check-ir \
  check-clock-gates check-clock-tree check-top-tree check-full-scan \
  $(if $(SIGNED_TOP_ECO),sim-power-unit prove-power) $(if $(filter _eco4,$(SIGNED_SUFFIX)),sim-config-resets sim-cold-start)

# Sign-off takes the ECO's configurations, which also read the patched sources and their synthesis, unless
# SIGNED_TILE_BUILD=$(TILE_BUILD) asks for release 1.2's. The tile's run comes first, since the cluster's level
# check reads its report.
SIGNOFF_TILE := dm_tile$(if $(SIGNED_TILE_ECO2),_eco2,$(SIGNED_SUFFIX))
SIGNOFF_CLUSTER := dm_cluster$(SIGNED_SUFFIX)
SIGNOFF_SOURCES := $(if $(SIGNED_SUFFIX),$(ECO_COPIES) $(ECO_TILE_NETLIST)) $(if $(SIGNED_TILE_ECO2),$(ECO2_COPIES)) \
  $(if $(SIGNED_TOP_ECO),$(ECO3_COPIES) $(ECO3_CLUSTER_NETLIST)) $(if $(filter _eco4,$(SIGNED_SUFFIX)),$(ECO4_COPIES) $(ECO4_CLUSTER_NETLIST))

signoff: $(HANDOFF_VIEWS) $(SIGNOFF_SOURCES)
	signoff run signoff/$(SIGNOFF_TILE).toml -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_TILE)
	signoff run signoff/$(SIGNOFF_CLUSTER).toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_CLUSTER)
	status=0; $(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=$$?; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  exit $$status

# releases 1.2 to 1.5 as they were signed: their configurations, their own checks and their hand-offs
signoff-base:
	$(MAKE) --no-print-directory signoff SIGNED_TILE_BUILD=$(TILE_BUILD)

signoff-eco1:
	$(MAKE) --no-print-directory signoff SIGNED_TILE_BUILD=$(ECO_TILE_BUILD)

signoff-eco2:
	$(MAKE) --no-print-directory signoff SIGNED_TOP_BUILD=$(CLUSTER_FLOW_BUILD)

signoff-eco3:
	$(MAKE) --no-print-directory signoff SIGNED_TOP_BUILD=$(ECO3_CLUSTER_BUILD)

# the release bars on the layouts that make signoff built, level by level; only SIGNOFF PASS at both passes
release_level = signoff run signoff/$(1).toml $(2) --release -j $(THREADS) --out $(BUILD)/release/$(1) \
  > $(BUILD)/release/$(1).log 2>&1; tail -n 3 $(BUILD)/release/$(1).log; \
  tail -n 1 $(BUILD)/release/$(1).log | grep -q '^SIGNOFF PASS' || status=1

release:
	@mkdir -p $(BUILD)/release
	status=0; \
	  $(call release_level,$(SIGNOFF_TILE),); \
	  $(call release_level,$(SIGNOFF_CLUSTER),-D build=$(BUILD)); \
	  exit $$status

release-base:
	$(MAKE) --no-print-directory release SIGNED_TILE_BUILD=$(TILE_BUILD)

release-eco1:
	$(MAKE) --no-print-directory release SIGNED_TILE_BUILD=$(ECO_TILE_BUILD)

release-eco2:
	$(MAKE) --no-print-directory release SIGNED_TOP_BUILD=$(CLUSTER_FLOW_BUILD)

release-eco3:
	$(MAKE) --no-print-directory release SIGNED_TOP_BUILD=$(ECO3_CLUSTER_BUILD)

# drop-in views against a build folder of an earlier release (make compare-release RELEASE_BUILD=...): the tile's
# files byte for byte, or its LEF, netlist and DEF apart from its ECO's cells, their nets and fill, the top's netlist
# and DEF apart from the top's ECO in the same way, the tile cell of the cluster's GDS against the tile's GDS, the
# cluster's outline, pins, tile slots and bumps, and the tile's timing views
# The views are compared as they stand in both folders, so the comparison never starts a layout run and a missing
# view fails. The release compared is release 1.4, whose tile and hand-off stand in its second ECO's folders and
# whose top is release 1.2's. Release 1.5 keeps that tile, so its netlist, DEF, GDS, LEF and Liberty views must
# equal the release's byte for byte, the GDS apart from the dates that a stream records when it is written. The
# top's ECO may add, remove or resize at most 16 logic cells, and no other logic cell may move. For release 1.4 against release 1.3, give SIGNED_TOP_BUILD=$(CLUSTER_FLOW_BUILD),
# RELEASE_TILE_BUILD=RELEASE_BUILD/eco1/dm_tile, RELEASE_HANDOFF=RELEASE_BUILD/handoff_eco1 and
# RELEASE_CLUSTER_GDS=RELEASE_BUILD/eco1/dm_cluster/final.gds, and the tile is held to its ECO of at most 8 logic
# cells instead. For release 1.3 against release 1.2, give SIGNED_TILE_BUILD=$(ECO_TILE_BUILD),
# RELEASE_TILE_BUILD=RELEASE_BUILD/dm_tile, RELEASE_HANDOFF=RELEASE_BUILD/handoff, RELEASE_CLUSTER_GDS and
# COMPARE_LOGIC_BOUND=20 as well.
COMPARE_BUILD := $(BUILD)/compare_release
RELEASE_TILE_BUILD ?= $(RELEASE_BUILD)/eco2/dm_tile
RELEASE_TOP_BUILD ?= $(RELEASE_BUILD)/dm_cluster
RELEASE_HANDOFF ?= $(RELEASE_BUILD)/handoff_eco2
RELEASE_CLUSTER_GDS ?= $(RELEASE_BUILD)/eco2/dm_cluster/final.gds
COMPARE_LOGIC_BOUND ?= 8
COMPARE_TOP_LOGIC_BOUND ?= 16
COMPARE_TILE_EXACT ?= $(if $(SIGNED_TOP_ECO),yes)
COMPARE_TILE_FILES := final.v final.def final.gds views/dm_tile.lef $(foreach corner,$(TILE_CORNERS),views/dm_tile_$(corner).lib)
# $(call compare_views,LEF,CLUSTER_DEF,BUMPS,HANDOFF_BUMPS,NETLIST,TILE_DEF,TILE_GDS,CLUSTER_GDS,REPORT,OPTIONS),
# where an empty NETLIST or TILE_DEF leaves that view of the tile's ECO out
compare_views = $(PYTHON) scripts/compare_views.py \
  --release-lef $(RELEASE_TILE_BUILD)/views/dm_tile.lef --lef $(1) \
  --release-def $(RELEASE_TOP_BUILD)/final.def --def $(2) \
  --release-bumps $(RELEASE_BUILD)/dm_cluster/bumps.csv --bumps $(3) \
  $(addprefix --release-handoff-bumps ,$(wildcard $(RELEASE_HANDOFF)/dm_cluster/dm_cluster.bumps.csv)) \
  $(addprefix --handoff-bumps ,$(wildcard $(4))) \
  $(if $(strip $(5)),--release-tile-netlist $(RELEASE_TILE_BUILD)/final.v --tile-netlist $(5)) \
  $(if $(strip $(6)),--release-tile-def $(RELEASE_TILE_BUILD)/final.def --tile-def $(6)) \
  $(if $(strip $(5)$(6)),--logic-bound $(COMPARE_LOGIC_BOUND)) \
  --tile-gds $(7) --cluster-gds $(8) --report $(9) $(10)
# $(call compare_signed,TOP_NETLIST,TOP_DEF,TILE_NETLIST,CLUSTER_GDS,REPORT): the signed tile and top, or a bad copy
# of one of their views in its place
compare_signed = $(call compare_views,$(SIGNED_TILE_BUILD)/views/dm_tile.lef,$(2),$(CLUSTER_FLOW_BUILD)/bumps.csv,\
  $(HANDOFF)/dm_cluster/dm_cluster.bumps.csv,$(if $(COMPARE_TILE_EXACT),,$(3)),\
  $(if $(COMPARE_TILE_EXACT),,$(SIGNED_TILE_BUILD)/final.def),$(SIGNED_TILE_BUILD)/final.gds,$(4),$(5),\
  $(if $(COMPARE_TILE_EXACT),$(foreach file,$(COMPARE_TILE_FILES),--tile-file $(RELEASE_TILE_BUILD)/$(file) \
    $(if $(filter final.v,$(file)),$(3),$(SIGNED_TILE_BUILD)/$(file)))) \
  --release-top-netlist $(RELEASE_TOP_BUILD)/final.v --top-netlist $(1) \
  --release-top-def $(RELEASE_TOP_BUILD)/final.def --top-def $(2) --top-logic-bound $(COMPARE_TOP_LOGIC_BOUND))
need_release_build = $(if $(RELEASE_BUILD),,$(error $@: set RELEASE_BUILD to a build folder of the release compared))

.PHONY: compare-release test-compare-release test-compare-release-tile-gds test-compare-release-top
compare-release:
	$(need_release_build)
	@mkdir -p $(COMPARE_BUILD)
	$(call compare_signed,$(SIGNED_TOP_BUILD)/final.v,$(SIGNED_TOP_BUILD)/final.def,$(SIGNED_TILE_BUILD)/final.v,\
	  $(SIGNED_CLUSTER_GDS),$(COMPARE_BUILD)/view_changes.txt)
	$(call compare_liberty,$(RELEASE_TILE_BUILD)/views,$(SIGNED_TILE_BUILD)/views)

# The signed tile against a cluster GDS that holds an older tile must fail on the tile cell, so that a cluster
# streamed with the older tile cannot pass. Release 1.5 carries release 1.4's tile, so its test needs
# RELEASE_CLUSTER_GDS set to release 1.3's cluster GDS (eco1/dm_cluster/final.gds in that release's build folder).
test-compare-release-tile-gds:
	$(need_release_build)
	@mkdir -p $(COMPARE_BUILD)
	@status=0; $(call compare_signed,$(SIGNED_TOP_BUILD)/final.v,$(SIGNED_TOP_BUILD)/final.def,\
	  $(SIGNED_TILE_BUILD)/final.v,$(RELEASE_CLUSTER_GDS),$(COMPARE_BUILD)/older_tile_changes.txt) \
	  > $(COMPARE_BUILD)/older_tile.log 2>&1 || status=$$?; \
	  grep '^tile in cluster GDS: ' $(COMPARE_BUILD)/older_tile.log | head -n 5; \
	  if [ $$status != 1 ] || ! grep -q '^tile in cluster GDS: ' $(COMPARE_BUILD)/older_tile.log; then \
	    cat $(COMPARE_BUILD)/older_tile.log; echo "view comparison: the older tile in the cluster GDS was not caught"; exit 1; fi
	@echo "view comparison: the older tile in the cluster GDS was caught"

# Each bad copy of a signed view must fail on its own fault: the top DEF with a logic cell outside the ECO moved by
# one site, the top netlist with 17 logic cells added, and the tile netlist with a BUFx2 made a BUFx3.
test-compare-release-top:
	$(need_release_build)
	@mkdir -p $(COMPARE_BUILD)
	awk '$$1 == "COMPONENTS" { cells = 1 } $$1 == "END" && $$2 == "COMPONENTS" { cells = 0 } \
	  cells && !moved && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && $$2 !~ /\\|^eco/ && $$(NF - 5) == "(" { \
	  $$(NF - 4) += 54; moved = 1; print $$2 > "$(COMPARE_BUILD)/top_moved_cell.name" } { print }' \
	  $(SIGNED_TOP_BUILD)/final.def > $(COMPARE_BUILD)/dm_cluster.moved_cell.def
	@if cmp -s $(SIGNED_TOP_BUILD)/final.def $(COMPARE_BUILD)/dm_cluster.moved_cell.def; then \
	  echo "view comparison: the bad top DEF is the signed one"; exit 1; fi
	@status=0; $(call compare_signed,$(SIGNED_TOP_BUILD)/final.v,$(COMPARE_BUILD)/dm_cluster.moved_cell.def,\
	  $(SIGNED_TILE_BUILD)/final.v,$(SIGNED_CLUSTER_GDS),$(COMPARE_BUILD)/top_moved_cell_changes.txt) \
	  > $(COMPARE_BUILD)/top_moved_cell.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/top_moved_cell.log; \
	  if [ $$status != 1 ] || ! grep -F "top DEF: instance $$(cat $(COMPARE_BUILD)/top_moved_cell.name) " \
	    $(COMPARE_BUILD)/top_moved_cell.log | grep -q ', though it is not an ECO cell$$' || \
	    ! grep -q '^view comparison: FAIL, 1 difference from the release$$' $(COMPARE_BUILD)/top_moved_cell.log; then \
	    echo "view comparison: a moved cell in the top DEF was not caught on its own"; exit 1; fi
	@echo "view comparison: the moved cell in the top DEF was caught"
	awk '$$1 == "endmodule" { for (count = 1; count <= 17; count++) \
	  printf " BUFx2_ASAP7_75t_R added_%d ();\n", count } { print }' \
	  $(SIGNED_TOP_BUILD)/final.v > $(COMPARE_BUILD)/dm_cluster.added_cells.v
	@status=0; $(call compare_signed,$(COMPARE_BUILD)/dm_cluster.added_cells.v,$(SIGNED_TOP_BUILD)/final.def,\
	  $(SIGNED_TILE_BUILD)/final.v,$(SIGNED_CLUSTER_GDS),$(COMPARE_BUILD)/top_added_cells_changes.txt) \
	  > $(COMPARE_BUILD)/top_added_cells.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/top_added_cells.log; \
	  if [ $$status != 1 ] || ! grep -q \
	    '^top netlist: [0-9]* logic cells added, removed or resized, more than the bound of $(COMPARE_TOP_LOGIC_BOUND)$$' \
	    $(COMPARE_BUILD)/top_added_cells.log; then \
	    echo "view comparison: 17 logic cells added to the top netlist were not caught"; exit 1; fi
	@echo "view comparison: the 17 logic cells added to the top netlist were caught"
	sed '0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /' $(SIGNED_TILE_BUILD)/final.v > $(COMPARE_BUILD)/dm_tile.signed_resized.v
	@if cmp -s $(SIGNED_TILE_BUILD)/final.v $(COMPARE_BUILD)/dm_tile.signed_resized.v; then \
	  echo "view comparison: the bad tile netlist is the signed one"; exit 1; fi
	@status=0; $(call compare_signed,$(SIGNED_TOP_BUILD)/final.v,$(SIGNED_TOP_BUILD)/final.def,\
	  $(COMPARE_BUILD)/dm_tile.signed_resized.v,$(SIGNED_CLUSTER_GDS),$(COMPARE_BUILD)/tile_resized_changes.txt) \
	  > $(COMPARE_BUILD)/tile_resized.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/tile_resized.log; \
	  if [ $$status != 1 ] || ! grep -q $(if $(COMPARE_TILE_EXACT),\
	    '^tile files: line [0-9]* of $(COMPARE_BUILD)/dm_tile.signed_resized.v is .BUFx3_ASAP7_75t_R ',\
	    '^tile netlist and DEF: instance .* is BUFx3_ASAP7_75t_R in the netlist') \
	    $(COMPARE_BUILD)/tile_resized.log; then \
	    echo "view comparison: a resized cell in the tile netlist was not caught"; exit 1; fi
	@echo "view comparison: the resized cell in the tile netlist was caught"

# The release against itself must pass, its cluster GDS with its own tile GDS. Each bad copy must fail on its own
# fault: the LEF with the first pin rectangle moved by two M5 tracks, the netlist with a BUFx2 made a BUFx3 that its
# DEF does not have, the DEF with the first logic cell moved by one site, the netlist with 21 logic cells added, and
# the cluster GDS with a box added to the tile cell.
test-compare-release: RELEASE_TILE_BUILD = $(RELEASE_BUILD)/dm_tile
test-compare-release: RELEASE_HANDOFF = $(RELEASE_BUILD)/handoff
test-compare-release: COMPARE_LOGIC_BOUND = 20
test-compare-release:
	$(need_release_build)
	@mkdir -p $(COMPARE_BUILD)
	$(call compare_views,$(RELEASE_BUILD)/dm_tile/views/dm_tile.lef,$(RELEASE_BUILD)/dm_cluster/final.def,\
	  $(RELEASE_BUILD)/dm_cluster/bumps.csv,$(RELEASE_BUILD)/handoff/dm_cluster/dm_cluster.bumps.csv,\
	  $(RELEASE_BUILD)/dm_tile/final.v,$(RELEASE_BUILD)/dm_tile/final.def,$(RELEASE_BUILD)/dm_tile/final.gds,\
	  $(RELEASE_BUILD)/dm_cluster/final.gds,$(COMPARE_BUILD)/release_changes.txt)
	awk '$$1 == "PIN" { pins = 1 } pins && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.096); \
	  $$4 = sprintf("%.3f", $$4 + 0.096); moved = 1 } { print }' $(RELEASE_BUILD)/dm_tile/views/dm_tile.lef \
	  > $(COMPARE_BUILD)/dm_tile.moved_pin.lef
	@if cmp -s $(RELEASE_BUILD)/dm_tile/views/dm_tile.lef $(COMPARE_BUILD)/dm_tile.moved_pin.lef; then \
	  echo "view comparison: the bad LEF is the release's own"; exit 1; fi
	@status=0; $(call compare_views,$(COMPARE_BUILD)/dm_tile.moved_pin.lef,$(RELEASE_BUILD)/dm_cluster/final.def,\
	  $(RELEASE_BUILD)/dm_cluster/bumps.csv,$(RELEASE_BUILD)/handoff/dm_cluster/dm_cluster.bumps.csv,\
	  $(RELEASE_BUILD)/dm_tile/final.v,$(RELEASE_BUILD)/dm_tile/final.def,$(RELEASE_BUILD)/dm_tile/final.gds,\
	  $(RELEASE_BUILD)/dm_cluster/final.gds,$(COMPARE_BUILD)/moved_pin_changes.txt) \
	  > $(COMPARE_BUILD)/moved_pin.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/moved_pin.log; \
	  if [ $$status != 1 ] || ! grep -q '^tile LEF: pin .*, the release has ' $(COMPARE_BUILD)/moved_pin.log; then \
	    echo "view comparison: a moved pin rectangle was not caught"; exit 1; fi
	@echo "view comparison: the moved pin rectangle was caught"
	sed '0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /' $(RELEASE_BUILD)/dm_tile/final.v > $(COMPARE_BUILD)/dm_tile.resized.v
	@if cmp -s $(RELEASE_BUILD)/dm_tile/final.v $(COMPARE_BUILD)/dm_tile.resized.v; then \
	  echo "view comparison: the bad netlist is the release's own"; exit 1; fi
	@status=0; $(call compare_views,$(RELEASE_BUILD)/dm_tile/views/dm_tile.lef,$(RELEASE_BUILD)/dm_cluster/final.def,\
	  $(RELEASE_BUILD)/dm_cluster/bumps.csv,$(RELEASE_BUILD)/handoff/dm_cluster/dm_cluster.bumps.csv,\
	  $(COMPARE_BUILD)/dm_tile.resized.v,$(RELEASE_BUILD)/dm_tile/final.def,$(RELEASE_BUILD)/dm_tile/final.gds,\
	  $(RELEASE_BUILD)/dm_cluster/final.gds,$(COMPARE_BUILD)/resized_changes.txt) \
	  > $(COMPARE_BUILD)/resized.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/resized.log; \
	  if [ $$status != 1 ] || ! grep -q '^tile netlist and DEF: instance .* is BUFx3_ASAP7_75t_R in the netlist' \
	    $(COMPARE_BUILD)/resized.log; then \
	    echo "view comparison: a resized cell in the tile netlist was not caught"; exit 1; fi
	@echo "view comparison: the resized cell in the tile netlist was caught"
	awk '$$1 == "COMPONENTS" { cells = 1 } $$1 == "END" && $$2 == "COMPONENTS" { cells = 0 } \
	  cells && !moved && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && $$2 !~ /\\/ && $$(NF - 5) == "(" { \
	  $$(NF - 4) += 54; moved = 1; print $$2 > "$(COMPARE_BUILD)/moved_cell.name" } { print }' \
	  $(RELEASE_BUILD)/dm_tile/final.def > $(COMPARE_BUILD)/dm_tile.moved_cell.def
	@if cmp -s $(RELEASE_BUILD)/dm_tile/final.def $(COMPARE_BUILD)/dm_tile.moved_cell.def; then \
	  echo "view comparison: the bad DEF is the release's own"; exit 1; fi
	@status=0; $(call compare_views,$(RELEASE_BUILD)/dm_tile/views/dm_tile.lef,$(RELEASE_BUILD)/dm_cluster/final.def,\
	  $(RELEASE_BUILD)/dm_cluster/bumps.csv,$(RELEASE_BUILD)/handoff/dm_cluster/dm_cluster.bumps.csv,\
	  $(RELEASE_BUILD)/dm_tile/final.v,$(COMPARE_BUILD)/dm_tile.moved_cell.def,$(RELEASE_BUILD)/dm_tile/final.gds,\
	  $(RELEASE_BUILD)/dm_cluster/final.gds,$(COMPARE_BUILD)/moved_cell_changes.txt) \
	  > $(COMPARE_BUILD)/moved_cell.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/moved_cell.log; \
	  if [ $$status != 1 ] || ! grep -F "tile DEF: instance $$(cat $(COMPARE_BUILD)/moved_cell.name) " \
	    $(COMPARE_BUILD)/moved_cell.log | grep -q ', though it is not an ECO cell$$'; then \
	    echo "view comparison: a moved cell in the tile DEF was not caught"; exit 1; fi
	@echo "view comparison: the moved cell in the tile DEF was caught"
	awk '$$1 == "endmodule" { for (count = 1; count <= 21; count++) \
	  printf " BUFx2_ASAP7_75t_R added_%d ();\n", count } { print }' \
	  $(RELEASE_BUILD)/dm_tile/final.v > $(COMPARE_BUILD)/dm_tile.added_cells.v
	@status=0; $(call compare_views,$(RELEASE_BUILD)/dm_tile/views/dm_tile.lef,$(RELEASE_BUILD)/dm_cluster/final.def,\
	  $(RELEASE_BUILD)/dm_cluster/bumps.csv,$(RELEASE_BUILD)/handoff/dm_cluster/dm_cluster.bumps.csv,\
	  $(COMPARE_BUILD)/dm_tile.added_cells.v,$(RELEASE_BUILD)/dm_tile/final.def,$(RELEASE_BUILD)/dm_tile/final.gds,\
	  $(RELEASE_BUILD)/dm_cluster/final.gds,$(COMPARE_BUILD)/added_cells_changes.txt) \
	  > $(COMPARE_BUILD)/added_cells.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/added_cells.log; \
	  if [ $$status != 1 ] || ! grep -q \
	    '^tile netlist: 21 logic cells added, removed or resized, more than the bound of 20$$' \
	    $(COMPARE_BUILD)/added_cells.log; then \
	    echo "view comparison: 21 logic cells added to the tile netlist were not caught"; exit 1; fi
	@echo "view comparison: the 21 logic cells added to the tile netlist were caught"
	$(PYTHON) scripts/gds_added_box.py --gds $(RELEASE_BUILD)/dm_cluster/final.gds --cell dm_tile --layer 20/0 \
	  --box 1,1,1.5,1.018 --output $(COMPARE_BUILD)/dm_cluster.added_box.gds
	@status=0; $(call compare_views,$(RELEASE_BUILD)/dm_tile/views/dm_tile.lef,$(RELEASE_BUILD)/dm_cluster/final.def,\
	  $(RELEASE_BUILD)/dm_cluster/bumps.csv,$(RELEASE_BUILD)/handoff/dm_cluster/dm_cluster.bumps.csv,\
	  $(RELEASE_BUILD)/dm_tile/final.v,$(RELEASE_BUILD)/dm_tile/final.def,$(RELEASE_BUILD)/dm_tile/final.gds,\
	  $(COMPARE_BUILD)/dm_cluster.added_box.gds,$(COMPARE_BUILD)/added_box_changes.txt) \
	  > $(COMPARE_BUILD)/added_box.log 2>&1 || status=$$?; cat $(COMPARE_BUILD)/added_box.log; \
	  if [ $$status != 1 ] || ! grep -q \
	    '^tile in cluster GDS: layer 20/0 of cell dm_tile: shapes only in the cluster: 1,' \
	    $(COMPARE_BUILD)/added_box.log; then \
	    echo "view comparison: a box added to the tile cell of the cluster GDS was not caught"; exit 1; fi
	@echo "view comparison: the box added to the tile cell of the cluster GDS was caught"
