# The power control and the enable logic alone, with the top's glue, in a unit bench and in a proof. Release
# 1.6's copies, whose power control and enable logic are release 1.5's, are checked by default and release 1.4's
# copies must fail both ways.
POWER_RTL ?= $(BUILD)/eco4/rtl
POWER_OLD_RTL ?= $(BUILD)/eco2/rtl
POWER_BUILD ?= $(BUILD)/checks_power
POWER_THREADS ?= 2
POWER_SOURCES := dm_pkg.sv dm_sync.sv dm_clock_gate.sv dm_power_ctrl.sv dm_config_clk.sv
power_sources = $(addprefix $(1)/,$(POWER_SOURCES))

.PHONY: sim-power-unit test-sim-power-unit prove-power test-prove-power

# unit bench: one run four-state from x, then runs with the unit in two states from random start values
# the top's glue of each release around the two units, under one module name
POWER_GLUE := tb/unit/dm_power_unit.sv
POWER_OLD_GLUE := tb/unit/dm_power_unit_release14.sv
POWER_UNIT_BENCH := tb/unit/dm_power_unit_tb.sv
POWER_UNIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
POWER_UNIT_SEED ?= 1
POWER_UNIT_START_SEEDS ?= 1 2 3 4
POWER_UNIT_CYCLES ?= 400000
POWER_UNIT_ARGUMENTS = +cycles=$(POWER_UNIT_CYCLES) +rounds=8
POWER_UNIT_RUNS := four_state $(addprefix random_start_,$(POWER_UNIT_START_SEEDS))
power_unit_files = $(POWER_UNIT_MODELS) $(call power_sources,$(1)) $(2) $(POWER_UNIT_BENCH)

# $(call power_unit_runs,RTL_FOLDER,FOLDER,GLUE): every run with its log and its exit status beside it
define power_unit_runs
	$(if $(strip $(POWER_UNIT_MODELS)),,$(error power unit bench: no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(2)
	-$(call simulate_seeded,dm_power_unit_tb,$(call power_unit_files,$(1),$(3)),$(POWER_UNIT_ARGUMENTS),$(2)/four_state.log,$(strip \
	  $(POWER_UNIT_SEED))); echo $$? > $(2)/four_state.exit
	$(foreach seed,$(POWER_UNIT_START_SEEDS),\
	  -$(call simulate_random_start,dm_power_unit_tb,$(call power_unit_files,$(1),$(3)),$(POWER_UNIT_ARGUMENTS),$(strip \
	    $(2)/random_start_$(seed).log),$(seed),dm_power_unit); echo $$? > $(2)/random_start_$(seed).exit
	)
endef

# the coverage lines and the verdict of each property
POWER_UNIT_SUMMARY := ^(cycles |rst_n pulses |shaped rises |power-downs |[a-z_]+: (pass|[0-9]+ failing)|power unit (PASS|FAIL))

sim-power-unit: THREADS := $(POWER_THREADS)
sim-power-unit: $(call power_sources,$(POWER_RTL)) $(POWER_GLUE) $(POWER_UNIT_BENCH)
	$(call power_unit_runs,$(POWER_RTL),$(POWER_BUILD)/sim_power_unit,$(POWER_GLUE))
	@status=0; for run in $(POWER_UNIT_RUNS); do \
	  log=$(POWER_BUILD)/sim_power_unit/$$run.log; \
	  if [ "$$(cat $(POWER_BUILD)/sim_power_unit/$$run.exit)" != 0 ] || ! grep -qx 'power unit PASS' $$log; then \
	    grep -m 10 '^error: ' $$log; tail -n 20 $$log; echo "power unit bench failed, see $$log"; status=1; fi; \
	  done; exit $$status
	@for run in $(POWER_UNIT_RUNS); do echo "$$run.log:"; grep -E '$(POWER_UNIT_SUMMARY)' $(POWER_BUILD)/sim_power_unit/$$run.log; done

# Bad input: release 1.4's copies. Every run must end on its failure line after failing on both faults: the
# shaped rise against a power-down (the rise decided outside RUNNING, and tiles enabled behind closing
# clamps), and rst_n with the acknowledge high at edge 3 and the tile clock stopped at edge 5 while the
# clamps are still open.
POWER_UNIT_FAULTS := 'shaped_rise_running: rise decided in ' 'tile_enable_isolated: ' \
  'ack_clamps_closed: .*after rst_n edge 3\)' 'clock_stop_clamped: .*after rst_n edge 5\)'

test-sim-power-unit: THREADS := $(POWER_THREADS)
test-sim-power-unit: $(call power_sources,$(POWER_OLD_RTL)) $(POWER_OLD_GLUE) $(POWER_UNIT_BENCH)
	$(call power_unit_runs,$(POWER_OLD_RTL),$(POWER_BUILD)/test_sim_power_unit,$(POWER_OLD_GLUE))
	@status=0; for run in $(POWER_UNIT_RUNS); do \
	  log=$(POWER_BUILD)/test_sim_power_unit/$$run.log; missing=; \
	  for fault in $(POWER_UNIT_FAULTS); do \
	    grep -Eq "^error: cycle [0-9]+: $$fault" $$log || missing="$$missing '$$fault'"; done; \
	  if [ "$$(cat $(POWER_BUILD)/test_sim_power_unit/$$run.exit)" != 1 ] || ! grep -q '^power unit FAIL' $$log \
	      || [ -n "$$missing" ]; then \
	    tail -n 20 $$log; echo "power unit bench: release 1.4 was not caught in $$run.log, missing$$missing"; status=1; \
	  else echo "$$run.log:"; for fault in $(POWER_UNIT_FAULTS); do grep -m 1 -E "^error: cycle [0-9]+: $$fault" $$log; done; \
	    grep -E '^[a-z_]+: [0-9]+ failing|^power unit FAIL' $$log; fi; \
	  done; exit $$status
	@echo "power unit bench: both faults of release 1.4 caught in every run"

# Proof: the run's configuration is the committed one with the files of the RTL under test appended. The
# prove task must end in a k-induction proof and the cover task must reach every cover.
POWER_PROVE_FILES := tb/unit/dm_power.sby tb/unit/dm_power_props.sv
POWER_PROVE_TIMEOUT_S ?= 1800
PROVER := sby

# $(call power_prove_run,RTL_FOLDER,FOLDER,TASKS,LOG,GLUE): the prover's exit status is left in LOG.exit; the
# glue file goes in under the name that the configuration reads
define power_prove_run
	@mkdir -p $(2)
	@{ cat tb/unit/dm_power.sby; printf '\n[files]\n'; \
	  printf '%s\n' $(abspath $(call power_sources,$(1)) tb/unit/dm_power_props.sv); \
	  printf 'dm_power_unit.sv %s\n' $(abspath $(5)); } > $(2)/dm_power.sby
	-timeout $(POWER_PROVE_TIMEOUT_S) $(PROVER) -f -j $(POWER_THREADS) --prefix $(2)/dm_power $(2)/dm_power.sby $(3) \
	  > $(4) 2>&1; echo $$? > $(4).exit
endef

prove-power: $(call power_sources,$(POWER_RTL)) $(POWER_GLUE) $(POWER_PROVE_FILES)
	$(call power_prove_run,$(POWER_RTL),$(POWER_BUILD)/prove_power,prove cover,$(POWER_BUILD)/prove_power/prove.log,$(POWER_GLUE))
	@log=$(POWER_BUILD)/prove_power/prove.log; \
	if [ "$$(cat $$log.exit)" != 0 ] || ! grep -q '\[[^]]*_prove\] summary: successful proof by k-induction' $$log \
	    || ! grep -q '\[[^]]*_prove\] DONE (PASS' $$log || ! grep -q '\[[^]]*_cover\] DONE (PASS' $$log; then \
	  grep -E 'summary:|DONE' $$log; echo "power proof failed or undecided, see $$log"; exit 1; fi; \
	grep -E '_prove\] summary: (successful|engine)|_cover\] summary: +reached|DONE' $$log

# bad input: release 1.4's copies, on which the prove task must end on a counterexample to one of the four
# properties, not on an error or without an answer
POWER_PROVE_PROPERTIES := tile_enable_isolated|clock_stop_clamped|shaped_rise_running|ack_clamps_closed

test-prove-power: $(call power_sources,$(POWER_OLD_RTL)) $(POWER_OLD_GLUE) $(POWER_PROVE_FILES)
	$(call power_prove_run,$(POWER_OLD_RTL),$(POWER_BUILD)/test_prove_power,prove,$(POWER_BUILD)/test_prove_power/prove.log,$(POWER_OLD_GLUE))
	@log=$(POWER_BUILD)/test_prove_power/prove.log; \
	if [ "$$(cat $$log.exit)" != 2 ] || ! grep -q 'DONE (FAIL' $$log \
	    || ! grep -Eq 'summary: +failed assertion dm_power_props\.($(POWER_PROVE_PROPERTIES)) .* step [0-9]+' $$log; then \
	  tail -n 20 $$log; echo "power proof: release 1.4 was not refuted"; exit 1; fi; \
	grep -E 'summary: (counterexample|  +failed)|DONE' $$log; echo "power proof: release 1.4 refuted"
