# The workload at each level's ports, from the RTL bench in the simulator, for synthesis to choose the clock
# gates by. A second top beside the bench writes the ports and prints the full-rate window; the run must pass.
ACTIVITY_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
TILE_ACTIVITY_FILES := $(TILE_RTL) tb/dm_ref_pkg.sv tb/dm_tile_tb.sv tb/dm_tile_power_window.sv
CLUSTER_ACTIVITY_FILES := $(CLUSTER_RTL) tb/dm_ref_pkg.sv tb/dm_cluster_tb.sv tb/dm_cluster_power_window.sv

# $(call record_ports,LEVEL,FILES,VCD): the workload run with the level's window probe as a second top
define record_ports
	$(if $(ACTIVITY_MODELS),,$(error activity: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(@D)
	@rm -f $(3)
	$(call record_activity,$(1)_tb $(1)_power_window,$(2) $(ACTIVITY_MODELS),+test=workload +ports_vcd=$(3),,,,$(3:.vcd=.log)) || \
	  { tail -n 20 $(3:.vcd=.log); rm -f $(3); exit 1; }
	@grep -qx 'BENCH PASS' $(3:.vcd=.log) && grep '^power window ' $(3:.vcd=.log) && [ -s $(3) ] || \
	  { tail -n 20 $(3:.vcd=.log); rm -f $(3); echo "activity: the workload failed or wrote no ports"; exit 1; }
endef

$(TILE_ACTIVITY:.vcd=.sum): $(TILE_ACTIVITY_FILES) $(ACTIVITY_MODELS) flow/activity.mk FORCE
	$(call content_sum,)

$(TILE_ACTIVITY): $(TILE_ACTIVITY:.vcd=.sum)
	$(call record_ports,dm_tile,$(TILE_ACTIVITY_FILES),$@)

$(CLUSTER_ACTIVITY:.vcd=.sum): $(CLUSTER_ACTIVITY_FILES) $(ACTIVITY_MODELS) flow/activity.mk FORCE
	$(call content_sum,)

$(CLUSTER_ACTIVITY): $(CLUSTER_ACTIVITY:.vcd=.sum)
	$(call record_ports,dm_cluster,$(CLUSTER_ACTIVITY_FILES),$@)
