# The configuration's reset tests of the cluster bench: the reload after rst_n of any length and after two
# pulses in quick succession, and the cold start with both resets at their minimum and rst_n ending first.
# Release 1.6's copies must pass them, and release 1.5's RTL with the same bench must fail each.
CONFIG_BUILD ?= $(BUILD)/checks_config
CONFIG_START_SEEDS ?= 400
CONFIG_TESTS := config_reload config_double cold_start
CONFIG_SUMMARY := ^(config_reload|config_double) (bypass|shaped): |^cold_start: (rst_n|CTRL)
CONFIG_MODEL := $(CONFIG_BUILD)/model
CONFIG_RELEASED_MODEL := $(CONFIG_BUILD)/released_model
CONFIG_SIM := $(CONFIG_BUILD)/sim_config_resets
CONFIG_STARTS := $(CONFIG_BUILD)/sim_cold_start
CONFIG_RELEASED_BUILD := $(CONFIG_BUILD)/released_rtl
config_rtl = $(addprefix $(1)/,rtl/dm_pkg.sv $(filter-out rtl/dm_pkg.sv,$(sort $(wildcard rtl/*.sv))))
config_files = $(call config_rtl,$(1)) $(ECO4_BUILD)/tb/dm_ref_pkg.sv $(ECO4_BUILD)/tb/dm_cluster_tb.sv $(ACTIVITY_MODELS)

.PHONY: sim-config-resets sim-cold-start test-config-released-rtl

# the bench compiled for two-state runs, on release 1.6's copies and on release 1.5's RTL
$(CONFIG_MODEL)/Vdm_cluster_tb: $(ECO4_COPIES) $(ACTIVITY_MODELS)
	$(if $(strip $(ACTIVITY_MODELS)),,$(error configuration tests: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(CONFIG_BUILD)
	$(call build_bench,dm_cluster_tb,$(CONFIG_MODEL),$(call config_files,$(ECO4_BUILD)),$(CONFIG_MODEL).log)

$(CONFIG_RELEASED_MODEL)/Vdm_cluster_tb: $(ECO4_COPIES) $(ECO3_COPIES) $(ACTIVITY_MODELS)
	$(if $(strip $(ACTIVITY_MODELS)),,$(error configuration tests: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(CONFIG_BUILD)
	$(call build_bench,dm_cluster_tb,$(CONFIG_RELEASED_MODEL),$(call config_files,$(ECO3_BUILD)),$(CONFIG_RELEASED_MODEL).log)

# $(call config_runs,RTL_FOLDER,FOLDER): the three full tests, four-state from x, each with its exit status
define config_runs
	$(if $(strip $(ACTIVITY_MODELS)),,$(error configuration tests: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(2)
	$(foreach test,$(CONFIG_TESTS),\
	  -$(call simulate,dm_cluster_tb,$(call config_files,$(1)),+test=$(test),$(2)/$(test).log); echo $$? > $(2)/$(test).exit
	)
endef

# Cold starts from random start states, as many runs at a time as threads. Besides the register values, each
# seed sets the lengths of both resets (rst_n 4 to 7 clk cycles, ring_rst_n 4 to 6 ring_clk cycles) and moves
# the first ring_clk edge by 0 to 9.9 ns.
cold_start_arguments = +test=cold_start +seed=$(1) +cold_reset_cycles=$$((4 + $(1) % 4)) \
  +cold_ring_cycles=$$((4 + $(1) / 4 % 3)) +ring_delay_ns=$$(($(1) * 37 % 100 / 10)).$$(($(1) * 37 % 10))

# $(call cold_start_runs,FOLDER,MODEL_FOLDER)
define cold_start_runs
	@rm -rf $(1)
	@mkdir -p $(1)
	@for seed in $$(seq 1 $(CONFIG_START_SEEDS)); do \
	  { $(call run_bench_seeded,dm_cluster_tb,$(2),$(call cold_start_arguments,$$seed),$(1)/$$seed.log,$$seed); \
	    echo $$? > $(1)/$$seed.exit; } & \
	  if [ $$((seed % $(THREADS))) = 0 ]; then wait; fi; \
	done; wait
endef

# release 1.6's copies: the full tests, and the combined sign-off run in two states from a random start
sim-config-resets: $(ECO4_COPIES) $(CONFIG_MODEL)/Vdm_cluster_tb
	$(call config_runs,$(ECO4_BUILD),$(CONFIG_SIM))
	-$(call run_bench_seeded,dm_cluster_tb,$(CONFIG_MODEL),+test=config,$(CONFIG_SIM)/config.log,1); \
	  echo $$? > $(CONFIG_SIM)/config.exit
	@status=0; for run in $(CONFIG_TESTS) config; do \
	  log=$(CONFIG_SIM)/$$run.log; \
	  if [ "$$(cat $(CONFIG_SIM)/$$run.exit)" != 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
	    grep -m 10 '^error' $$log; tail -n 5 $$log; echo "configuration test $$run failed, see $$log"; status=1; \
	  else echo "$$run:"; grep -E '$(CONFIG_SUMMARY)' $$log; fi; \
	done; exit $$status

sim-cold-start: $(CONFIG_MODEL)/Vdm_cluster_tb
	$(call cold_start_runs,$(CONFIG_STARTS),$(CONFIG_MODEL))
	@passed=0; failed=; for seed in $$(seq 1 $(CONFIG_START_SEEDS)); do \
	  log=$(CONFIG_STARTS)/$$seed.log; \
	  if [ "$$(cat $(CONFIG_STARTS)/$$seed.exit)" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else failed="$$failed $$seed"; echo "seed $$seed: $$(grep -m 1 '^error' $$log || tail -n 1 $$log)"; fi; \
	done; \
	echo "cold start: $$passed of $(CONFIG_START_SEEDS) random start states passed"; \
	if [ -n "$$failed" ]; then echo "cold start: failed from the start states of seeds$$failed"; exit 1; fi

# Bad input: release 1.5's RTL with the patched bench. Each sweep must run to its summary lines with every error
# a reload that did not come within the bound, and some random start states must fail the cold start on its own
# checks, while every other start state passes.
test-config-released-rtl: $(ECO4_COPIES) $(ECO3_COPIES) $(CONFIG_RELEASED_MODEL)/Vdm_cluster_tb
	$(call config_runs,$(ECO3_BUILD),$(CONFIG_RELEASED_BUILD))
	$(call cold_start_runs,$(CONFIG_RELEASED_BUILD)/cold_starts,$(CONFIG_RELEASED_MODEL))
	@status=0; for test in config_reload config_double; do \
	  log=$(CONFIG_RELEASED_BUILD)/$$test.log; \
	  errors=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $$log); \
	  missed=$$(sed -n "s/^$$test [a-z]*: no reload in \([0-9]*\) of .*/\1/p" $$log | awk '{ sum += $$1 } END { print sum + 0 }'); \
	  if [ "$$(cat $(CONFIG_RELEASED_BUILD)/$$test.exit)" != 0 ] || [ -z "$$errors" ] || [ "$$errors" != "$$missed" ] \
	      || [ "$$(grep -c "^$$test [a-z]*: [0-9]* cases" $$log)" != 2 ] \
	      || ! grep -Eq "^error: cycle [0-9]+: $$test: [a-z]+, .*: no reload within [0-9]+ cycles" $$log; then \
	    grep -m 5 '^error' $$log; tail -n 5 $$log; \
	    echo "$$test: did not fail on the lost reload alone on release 1.5's RTL, see $$log"; status=1; \
	  else grep -m 1 "^error: cycle [0-9]*: $$test: " $$log; grep "^$$test [a-z]*: no reload in" $$log; fi; \
	done; \
	failed=0; opened=0; loaded=0; other=; for seed in $$(seq 1 $(CONFIG_START_SEEDS)); do \
	  log=$(CONFIG_RELEASED_BUILD)/cold_starts/$$seed.log; \
	  if [ "$$(cat $(CONFIG_RELEASED_BUILD)/cold_starts/$$seed.exit)" != 0 ] || ! grep -Eqx 'BENCH (PASS|FAIL .*)' $$log; then \
	    other="$$other $$seed"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    if ! grep -Eq '^error: cycle [0-9]+: cold_start: ' $$log; then other="$$other $$seed"; continue; fi; \
	    failed=$$((failed + 1)); \
	    if grep -q 'cold_start: fr_in_ready' $$log; then opened=$$((opened + 1)); fi; \
	    if grep -q 'cold_start: CTRL .* before any APPLY' $$log; then loaded=$$((loaded + 1)); fi; \
	    if [ $$failed -le 5 ]; then echo "seed $$seed: $$(grep -m 1 '^error' $$log)"; fi; \
	  fi; \
	done; \
	echo "cold start: $$failed of $(CONFIG_START_SEEDS) random start states fail on release 1.5's RTL," \
	  "$$opened with an input ready high and $$loaded reading other than CTRL 0, K 192 and N 108"; \
	if [ -n "$$other" ]; then echo "cold start: seeds$$other ended without a verdict or failed on another check"; status=1; fi; \
	if [ $$failed = 0 ]; then echo "cold start: no start state failed on release 1.5's RTL"; status=1; fi; \
	if [ $$status = 0 ]; then echo "configuration tests: all three fail on release 1.5's RTL, as they should"; fi; \
	exit $$status
