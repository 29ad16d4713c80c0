include = ["signoff/dm_cluster.limits.toml", "signoff/dm_cluster.sources.toml"]
design = "designs/dm_cluster_eco4.json"

[vars]
build = "build"

# Release 1.6: the configuration handshake across resets, as a functional ECO on release 1.5's routed top, with
# release 1.4's tile. The synthesis named here is the patched top's, the reference of the ECO's equivalence.
[files]
synth = "$build/eco4/dm_cluster/synth/dm_cluster.v"
def = "$build/eco4/dm_cluster/final.def"
gds = "$build/eco4/dm_cluster/final.gds"

# Release 1.5's final top is the start. The ECO reconnects two pins and routes their nets again, so every start
# cell, the ports, clock tree, pins and outline stay.
[frozen]
start = "$build/eco3/dm_cluster/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO reconnects two pins in the configuration handshake and adds, removes or moves no cell"

[[mode]]
name = "func"
sdc = ["constraints/dm_cluster.func.sdc"]

[[mode]]
name = "shaper_off"
sdc = ["constraints/dm_cluster.shaper_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dm_cluster.scan_shift.sdc"]

# The views that the tile's release 1.4 run wrote, and that run's sign-off on the same GDS and patched RTL, so
# that the level check refers to the tile that the cluster is streamed with. The tile's netlist,
# build/eco2/dm_tile/final.v, is not named here: a macro with a netlist is taken as a black box, which drops the
# tile's own power and the level check.
[[macro]]
name = "dm_tile"
lef = "$build/eco2/dm_tile/views/dm_tile.lef"
gds = "$build/eco2/dm_tile/final.gds"
lib = { slow = "$build/eco2/dm_tile/views/dm_tile_SS.lib", typical = "$build/eco2/dm_tile/views/dm_tile_TT.lib", fast = "$build/eco2/dm_tile/views/dm_tile_FF.lib" }
report = "$build/signoff/dm_tile_eco2/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the power-state handshake, the resets and the other ports outside their own modes
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock domain crossings: the resets and the power request from outside, the ring_clk and clk toggles each
# through a dm_sync, and the data that those toggles qualify
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each taken through a two-flop reset synchronizer and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_req"]
reason = "the module controller's power-down request is asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.apply_toggle*", "u_config.snapshot_ack*"]
reason = "the apply toggle and the snapshot acknowledge, from ring_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_clk.reload_request*", "u_config_clk.snapshot_toggle*"]
reason = "the reload request and the snapshot toggle, from clk into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_control*", "u_config.held_k*", "u_config.held_n*"]
reason = "held configuration, stable from the apply toggle on and captured when u_config_clk.u_apply_sync shows it"

[[crossing]]
scheme = "qualified"
from = ["u_config_clk.snapshot_control*", "u_config_clk.snapshot_k*", "u_config_clk.snapshot_n*",
  "u_config_clk.snapshot_status*", "u_config_clk.snapshot_tx_miss*", "u_config_clk.snapshot_rx_miss*",
  "u_config_clk.snapshot_overflow*"]
reason = "held status, stable until acknowledged and copied when u_config.u_snapshot_sync shows its toggle"

# Power and the drop's activity over the workload's full-rate window alone. The workload run also holds
# reset, ring configuration at 100 MHz and the ramp, where gated registers idle and the average would read
# below the full-rate load. The window is the one in which the bench measures one amplitude per lane and cycle
# each way: from three symbols (3n = 384 cycles) after the first FEC output word for 1024 cycles, which is
# 1689.324 to 2893.548 ns at 1.176 ns; tb/dm_cluster_power_window.sv prints it from the bench's own record,
# the same for each of the seeds tried (the default and 1 to 3). The bounds are rounded inwards.
[power]
from_ns = 1690
to_ns = 2893

# Release 1.1 power goals over the full-rate window (run power-baseline-1, release 1.0's own layouts). The top's
# own power, the cluster's less its eight tiles, must not rise above release 1.0's 320.687 - 287.103 =
# 33.584 mW. The cluster's goal is eight tiles at the tile's goal of 34.09 mW plus the top at that figure:
# 8 x 34.09 + 33.58 = 306.30 mW.
[[goal]]
figure = "top_power_mw"
value = "power_mw - macro_power_mw"
max = 33.58

[[goal]]
figure = "power_mw"
max = 306.30

# Release 1.2 goals, the top's clock tree and scan order, from the plan's table of targets. Setup at SS in every
# mode at least 4% of the 1.176 ns period, the tile's class of margin: 0.04 x 1.176 = 0.047 ns (release 1.0's top
# had +0.0982 ns, release 1.1's +0.0146 ns). The top's own power over the full-rate window at most the lower of
# release 1.0's 33.584 mW and release 1.1's 29.728 mW (run release-1.1), and its cell area at most release 1.1's
# 7,022.1 um2. Release 1.1's goals above stay.
[[goal]]
figure = "setup_slack_ns"
min = 0.047

[[goal]]
figure = "top_power_1p2_mw"
value = "power_mw - macro_power_mw"
max = 29.728

[[goal]]
figure = "cell_area_um2"
max = 7022.1

# Release 1.4 goal: hold at FF not negative in every mode, beside release 1.3's +0.0057 ns. Release 1.1's and
# 1.2's goals above stay.
[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Release 1.6 goal: the mend needs no cell, only the answer gate's pin and the clk side's ring reset synchronizer
# reconnected, so no top logic cell is added, removed, resized or moved against release 1.5's top. Release 1.5 had
# 16 changed against release 1.2's top, within its bound of 16. Setup at SS stays at least 0.047 ns and hold at FF
# not negative (release 1.5's cluster had +0.0575 ns and +0.0057 ns), by the goals above.
[[goal]]
figure = "logic_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Mutant 93 of the control draw, tile 0's clamp enable stuck at 0, planted in the netlist: the gate that joins
# clamp_local[0] to scan_en takes a constant in place of the register, so tile 0's clamps pass whatever the power
# control asks. The isolation simulation must then fail in tile 0's noise phase on the tile chains.
[[fault]]
name = "clamp0_enable_low"
build = "sh tests/cases/isolation/plant_clamp0.sh build/eco4/dm_cluster/final.v"
command = "make sim-isolation ISOLATION_BUILD=build/checks_eco4/isolation_fault THREADS=4"
says = "tile 0 noise: tile chains not 0 with the clamps set"
needs = ["build/eco4/dm_cluster/final.v", "build/eco2/dm_tile/views/dm_tile.lef"]
