SYNTHESIS := gatesyn
LAYOUT := laypnr
# the layout tool's own commands and options, behind procedures that the cluster's layout scripts source
export LAYOUT_HOOKS := tools/layout.tcl

# $(call synthesize,LOG): the synthesis script of tools/, settings from exported variables;
# the run record makes a constraint that fails end the run too
synthesize = $(SYNTHESIS) --run-record $(basename $(1)).run.json tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# $(call lay_out,SCRIPT,LOG): one layout session on one script, ending non-zero on a Tcl error
lay_out = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# $(call prove_equal,FOLDER,JOB_TEMPLATE,LOG): a netlist against its RTL, settings from exported variables;
# only a proof passes, so a run that ends without an answer fails like a difference
EQUIV_BUDGET_S ?= 1200
prove_equal = tools/equiv.sh $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }; tail -n 1 $(3)

# gate-level testbenches with the kit's cell models and their timing off, in the simulator
SIMULATOR := poppy
SIM_TIMEOUT_S ?= 1800

# $(call simulate,TOP,FILES,ARGUMENTS,LOG): four-state, event-driven, every register starting at x
simulate = timeout $(SIM_TIMEOUT_S) $(SIMULATOR) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps --top $(1) $(2) $(3) \
  > $(4) 2>&1

# $(call simulate_seeded,TOP,FILES,ARGUMENTS,LOG,SEED): as simulate, with the bench's random draws from SEED
simulate_seeded = $(call simulate,$(1),$(2),--seed $(5) $(3),$(4))

# $(call simulate_random_start,TOP,FILES,ARGUMENTS,LOG,SEED,MODULE): as simulate_seeded, with every instance of
# MODULE and all below it in two states, each register starting at a value drawn from SEED
simulate_random_start = $(call simulate,$(1),$(2),--seed $(5) --two-state=random:$(5) --two-state-module $(6) $(3),$(4))

# $(call build_bench,TOP,FOLDER,FILES,LOG): compiled in the simulator's Verilator mode; the models' own lint and
# style warnings are not the design's
build_bench = $(SIMULATOR) verilate --binary --timing --top-module $(1) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(THREADS) -Mdir $(2) $(3) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }

# $(call run_bench,TOP,FOLDER,ARGUMENTS,LOG): two-state, every register starting at a random value
run_bench = timeout $(SIM_TIMEOUT_S) $(2)/V$(1) +verilator+rand+reset+2 $(3) > $(4) 2>&1

# $(call run_bench_seeded,TOP,FOLDER,ARGUMENTS,LOG,SEED): as run_bench, with the start values drawn from SEED
run_bench_seeded = $(call run_bench,$(1),$(2),+verilator+seed+$(5) $(3),$(4))

# $(call simulate_gates,TOP,COMMAND_FILE,FOLDER,ARGUMENTS,LOG): a gate-level run in Icarus Verilog, four-state from x,
# with the timing of the cell models off; the compile's notes on unsupported timing paths go to the log
GATE_COMPILER := iverilog
GATE_RUNNER := vvp
simulate_gates = $(GATE_COMPILER) -g2012 -s $(1) -c $(2) -o $(3)/$(1).vvp > $(5) 2>&1 && \
  timeout $(SIM_TIMEOUT_S) $(GATE_RUNNER) -n $(3)/$(1).vvp $(4) >> $(5) 2>&1

# $(call time_session,SCRIPT,THREADS,SECONDS,LOG): one timing session in the layout tool, cut off after SECONDS;
# its exit status is left to the caller, so that every session of a check runs
time_session = timeout $(3) $(LAYOUT) -exit -no_init -no_splash -threads $(2) $(1) > $(4) 2>&1

# $(call record_activity,TOPS,FILES,ARGUMENTS,SAIF,SCOPE,FROM,LOG): a four-state run as simulate's with several tops;
# with SAIF given, it also writes the toggle count and high time of every net below SCOPE (dots between
# instances) from tick FROM (1 ps) to the end of the run
record_activity = timeout $(SIM_TIMEOUT_S) $(SIMULATOR) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps \
  $(addprefix --top ,$(1)) $(2) $(3) $(if $(4),--activity $(4) --activity-scope $(5) --activity-from $(6)) > $(7) 2>&1

# $(call grid_session,SCRIPT,LOG): one OpenROAD session with an offscreen display for its pictures, non-zero on a
# Tcl error, which is left to the caller; analyze_grid ends the recipe then
GRID_TOOL := openroad
grid_session = QT_QPA_PLATFORM=offscreen $(GRID_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
analyze_grid = $(call grid_session,$(1),$(2)) || { tail -n 40 $(2); exit 1; }
