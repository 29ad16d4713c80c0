include = "signoff/dm_tile.limits.toml"
design = "designs/dm_tile_eco2.json"

# Release 1.4: release 1.3's forced-word flop made a scan flop and joined into chain 2, as a second ECO on
# release 1.3's routed tile. The RTL and its synthesis are release 1.3's patched copies, and the layout is the
# second ECO stage's.
[files]
synth = "build/eco1/dm_tile/synth/dm_tile.v"
def = "build/eco2/dm_tile/final.def"
gds = "build/eco2/dm_tile/final.gds"

# Release 1.3's final tile is the start. No start cell may move and the pins and outline stay. The forced-word
# flop keeps its name as a scan flop in a new place, where a run of fill stood, and its old place is fill again.
[frozen]
start = "build/eco1/dm_tile/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = ["rx_force_word$_SDFF_PP0_"]
reason = "the forced-word flop, swapped for a scan flop of the tile's usual kind and placed in fill beside its gates"

[[mode]]
name = "func"
sdc = ["constraints/dm_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dm_tile.scan_shift.sdc"]

# the tile's own port budgets: every port meets a flop on both sides of the boundary
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power and the drop's activity over the workload's full-rate window alone. The workload run also holds
# reset and the ramp, where gated registers idle and the average would read below the full-rate load. The
# window is the one in which the bench measures one word a cycle each way: from 200 cycles after the first
# transmit word for 1400 cycles, which is 281.652 to 1928.052 ns at 1.176 ns (the bench counts a cycle at
# each rising edge, the first at half a period); tb/dm_tile_power_window.sv prints it from the bench's own
# record, the same for each of the seeds tried (the default and 1 to 3). The bounds are rounded inwards.
[power]
from_ns = 282
to_ns = 1928

# Release 1.1 power goal: at least 5% below release 1.0 over the same full-rate window. Release 1.0's own
# layouts, rebuilt from its commit, drew 35.888 mW there (run power-baseline-1), and 0.95 x 35.888 = 34.09 mW.
[[goal]]
figure = "power_mw"
max = 34.09

# Release 1.3 goal: setup at SS in every mode at least 4% of the 1.176 ns period, 0.047 ns, the margin class
# of both levels (release 1.3's tile had +0.0526 ns). Release 1.1's power goal above stays. Release 1.3's bound
# on changed cells is replaced by release 1.4's below, which is tighter.
[[goal]]
figure = "setup_slack_ns"
min = 0.047

# Release 1.4 goals, from the plan's table of targets for the scan ECO. At most 8 logic cells added, removed or
# resized together, fill and tap cells apart: one scan flop in, one plain flop out, at most one cell at the chain's
# end and hold cells on the two new scan hops. Hold at FF not negative in every mode; release 1.3 had
# +0.0104 ns at the tile and +0.0057 ns at the cluster.
[[goal]]
figure = "logic_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 8

[[goal]]
figure = "hold_slack_ns"
min = 0.0
