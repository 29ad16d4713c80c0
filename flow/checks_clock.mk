# Clock tree through the clock gates, on the final layouts: latency and skew at the registers, and for each gate
# its sinks, how far they lie, the subtree behind it and the slack of its enable, in one session a corner.
# The check fails when a level has no gate or an enable misses setup or hold.
CLOCK_REPORT_CORNERS := SS FF
CLOCK_REPORT_BUILD := $(BUILD)/checks/clock_tree

.PHONY: check-clock-tree test-check-clock-tree

# $(call clock_report,DESIGN,FOLDER,SDC,CORNER): one session, non-zero when it fails, with the log's last lines
CLOCK_REPORT_SECONDS := 900
clock_report = { REPORT_DESIGN=$(1) FLOW_BUILD=$(2) FLOW_SDC=$(3) REPORT_CORNER=$(4) \
  TILE_LIB_$(4)=$(TILE_BUILD)/views/dm_tile_$(4).lib \
  $(call time_session,flow/clock_report.tcl,$(THREADS),$(CLOCK_REPORT_SECONDS),$(2)/clock_report_$(4).log) \
  && grep '^clock_tree_' $(2)/clock_report_$(4).log; } || { tail -n 3 $(2)/clock_report_$(4).log; false; }

check-clock-tree: $(TILE_BUILD)/final.def $(CLUSTER_FLOW_BUILD)/final.def flow/clock_report.tcl
	$(foreach corner,$(CLOCK_REPORT_CORNERS),$(call clock_report,dm_tile,$(TILE_BUILD),$(TILE_FLOW_SDC),$(corner)) && ) true
	$(foreach corner,$(CLOCK_REPORT_CORNERS),$(call clock_report,dm_cluster,$(CLUSTER_FLOW_BUILD),$(CLUSTER_FLOW_SDC),$(corner)) && ) true

# bad input: the tile timed at a third of its period, where the enables must miss setup
test-check-clock-tree: $(TILE_BUILD)/final.def flow/clock_report.tcl
	@mkdir -p $(CLOCK_REPORT_BUILD)
	sed -E 's/^(create_clock .*-period )[0-9.]+/\1392/' $(TILE_FLOW_SDC) > $(CLOCK_REPORT_BUILD)/short_period.sdc
	grep -q -- '-period 392 ' $(CLOCK_REPORT_BUILD)/short_period.sdc
	@if $(call clock_report,dm_tile,$(TILE_BUILD),$(CLOCK_REPORT_BUILD)/short_period.sdc,SS); then \
	  echo "clock tree check: passed with the tile at a third of its period"; exit 1; fi
	@echo "clock tree check: fails as it should with the tile at a third of its period"
