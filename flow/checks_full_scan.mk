# every sequential cell of each level in exactly one chain, the tiles in their slots at the cluster
FULL_SCAN_BUILD ?= $(CHECKS_BUILD)/full_scan
FULL_SCAN_LIBERTY ?= $(sort $(wildcard $(foreach kind,AO INVBUF OA SIMPLE SEQ,\
  $(LIB_DIR)/asap7sc7p5t_$(kind)_*VT_SS_nldm_*.lib*)))
FULL_SCAN_TILE_NETLIST ?= $(SIGNED_TILE_BUILD)/final.v
FULL_SCAN_TILE_CHAINS ?= $(SCAN_TILE_CHAINS)
FULL_SCAN_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_NETLIST)
FULL_SCAN_CLUSTER_CHAINS ?= $(SCAN_CLUSTER_CHAINS)
# the top's tile instances as the cluster's RTL names them, each carrying the tile netlist; the check fails to run
# if the top has a tile instance that is not named here
FULL_SCAN_SLOTS ?= $(foreach tile,$(shell seq 0 $$(($(SCAN_TILES) - 1))),g_tile[$(tile)].u_tile)
FULL_SCAN_SLOT_NETLIST ?= $(FULL_SCAN_TILE_NETLIST)
FULL_SCAN_SLOT_ARGUMENTS = $(foreach slot,$(FULL_SCAN_SLOTS),--slot '$(slot)=$(FULL_SCAN_SLOT_NETLIST)')
PYTHON ?= python3

# $(call full_scan_run,ARGUMENTS,LOG): the check's exit status is the shell's
full_scan_run = timeout $(CHECK_TIMEOUT_S) $(PYTHON) scripts/check_full_scan.py --liberty $(FULL_SCAN_LIBERTY) \
  $(1) > $(2) 2>&1
# $(call full_scan_show,LOG): its first 40 lines and its last
full_scan_show = head -n 40 $(1); [ "$$(wc -l < $(1))" -le 40 ] || { echo ...; tail -n 1 $(1); }

.PHONY: check-full-scan test-check-full-scan

# both levels run, each with its log; the target fails if either does not pass
check-full-scan:
	$(if $(strip $(FULL_SCAN_LIBERTY)),,$(error full-scan check: no Liberty files in $(LIB_DIR)))
	@mkdir -p $(FULL_SCAN_BUILD)
	@tile=0; cluster=0; \
	$(call full_scan_run,--netlist $(FULL_SCAN_TILE_NETLIST) --chains $(FULL_SCAN_TILE_CHAINS),\
	  $(FULL_SCAN_BUILD)/dm_tile.log) || tile=$$?; \
	$(call full_scan_run,--netlist $(FULL_SCAN_CLUSTER_NETLIST) --chains $(FULL_SCAN_CLUSTER_CHAINS) \
	  --slot-chains $(FULL_SCAN_TILE_CHAINS) $(FULL_SCAN_SLOT_ARGUMENTS),\
	  $(FULL_SCAN_BUILD)/dm_cluster.log) || cluster=$$?; \
	$(call full_scan_show,$(FULL_SCAN_BUILD)/dm_tile.log); $(call full_scan_show,$(FULL_SCAN_BUILD)/dm_cluster.log); \
	if [ $$tile != 0 ] || [ $$cluster != 0 ]; then \
	  echo "full-scan check failed: dm_tile exit $$tile, dm_cluster exit $$cluster, logs in $(FULL_SCAN_BUILD)"; exit 1; fi

# Bad input: release 1.3's tile, whose rx_force_word flop the ECO added outside every chain, against release 1.2's
# tile chain report. The check must end on a finding (exit 1, not 2) that names the flop.
FULL_SCAN_BAD_NETLIST ?= $(ECO_TILE_BUILD)/final.v
FULL_SCAN_BAD_CHAINS ?= $(TILE_BUILD)/reports/scan_chains
FULL_SCAN_BAD_FLOP := rx_force_word
FULL_SCAN_BAD_LOG = $(FULL_SCAN_BUILD)/unscanned_flop.log

test-check-full-scan:
	$(if $(strip $(FULL_SCAN_LIBERTY)),,$(error full-scan check: no Liberty files in $(LIB_DIR)))
	@mkdir -p $(FULL_SCAN_BUILD)
	@status=0; \
	$(call full_scan_run,--netlist $(FULL_SCAN_BAD_NETLIST) --chains $(FULL_SCAN_BAD_CHAINS),$(FULL_SCAN_BAD_LOG)) \
	  || status=$$?; \
	if [ $$status != 1 ] || ! grep -Eq '^dm_tile: $(FULL_SCAN_BAD_FLOP)[^ ]* \([^ ]+\) stands in no chain$$' \
	    $(FULL_SCAN_BAD_LOG); then \
	  cat $(FULL_SCAN_BAD_LOG); echo "full-scan check: the unscanned $(FULL_SCAN_BAD_FLOP) flop was not caught"; \
	  exit 1; fi; \
	grep ' stands in no chain$$' $(FULL_SCAN_BAD_LOG); tail -n 1 $(FULL_SCAN_BAD_LOG); \
	echo "full-scan check: the unscanned $(FULL_SCAN_BAD_FLOP) flop caught (exit $$status)"
