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
