# Orlop-DM shaping cluster

Orlop-DM is the switchable shaping domain of an 800G coherent DSP: the distribution matcher and
dematcher cluster that performs probabilistic amplitude shaping for PCS-64QAM. The cluster
`dm_cluster` holds eight hardened tiles `dm_tile` of 10 transmit lanes (arithmetic decoders, the
matchers) and 10 receive lanes (arithmetic encoders, the dematchers), and the cluster top with the
160-bit framer and FEC ports, whitening, per-tile skid buffers, the uniform-QAM bypass, the
configuration ring and the isolation clamps. It is implemented in ASAP7 at 850 MHz, with the tiles on
the switchable `VDD_DM` rail and the top on always-on `VDD`. The requirements give their bus widths
at 12 lanes (192 bits); the design uses 10, the value of the accepted range nearest the planned tile
size, as the specification explains in its section Sizes and margins.

![final cluster](doc/images/dm_cluster_final.png)

The final cluster of release 1.2, which releases 1.3 and 1.4 keep byte for byte, release 1.5 changes only
in sixteen cells placed in fill and release 1.6 in two reconnected pins, after routing, leaf balancing and the ECO stage (run release-1.2), with the
whole die and the top's 39,447 cells coloured by unit: the L with the FEC encoder's interleaver in the
northeast notch, the port registers and queues beside the framer pins on the west edge and the FEC pins on
the south edge, the skid buffers in the channels at each tile's ports, the bypass mapper along the south
edge, and the ring and configuration at the north end of the west arm, where its pins are. Gates and
buffers that synthesis and repair left without a module name take the unit of the nearest named register
along their nets, so the counts in the legend are estimates. `make picture-cluster` draws it from the
final DEF.

Release 1.5 closes two faults of the power control where it meets another request on the tiles, as a
functional ECO of the top on release 1.2's routed top, with release 1.4's tile unchanged. A shaped-path
enable decided in the cycle before a power-down commit or in the four cycles after it used to pass and run
the shaped path against clamped tiles, and on `rst_n` every tile stopped a cycle before its clamps closed
while `pwr_iso_ack` rose three cycles ahead of them. Now the shaped rise needs the power control running with
no request, the commit needs the shaped path stopped, and on `rst_n` both clamp copies set from the reset
synchronizer and the tile enables clear at the edge at which the acknowledge rises, two edges before each
tile's last clock edge. The change is a patch in
`eco/` applied to a copy of release 1.4's patched RTL. A script on release 1.2's final top adds sixteen cells in
fill beside their cones and moves no start cell, and the routed top is proved equal to the patched RTL. The
cluster bench's new test sweeps a shaped rise against `pwr_iso_req` over 25 offsets, and a unit bench and a
k-induction proof hold the power control's four rules in every cycle; all three fail on release 1.4's RTL. The
clamp check now traces every clamp's enable back to its own tile's register.

Release 1.6 mends the configuration handshake across the two resets, as a second functional ECO of the top
on release 1.5's routed top. The ring side now answers the reload request after `rst_n` in every `ring_clk`
cycle in which it sees the request, so an answer that meets the `clk` side's reset is followed by another
and the reload completes after `rst_n` pulses of any length and in any succession. The `clk` side takes
`ring_rst_n` from the pin through a synchronizer of its own, so at a cold start it never loads held values
that the ring reset has not reached. The change is a patch in `eco/` on release 1.5's patched RTL, and the
ECO reconnects two pins and adds, removes and moves no cell. Three new cluster bench tests sweep `rst_n`
from 4 to 230 cycles in mid-traffic, a second pulse 0 to 48 cycles behind the first and a cold start from
400 random start states. All three fail on release 1.5's RTL.

Release 1.4 put release 1.3's forced-word flop into a tile scan chain, as a second ECO on release 1.3's
routed tile, and caught the cluster's clamp mutant 93 with a cluster bench test that pulses `rst_n` in
mid-traffic. A new own check holds every sequential cell of both levels, each tile slot of the cluster
included, in exactly one chain. Release 1.3 corrected the order of the tile's receive force as a functional
ECO on release 1.2's routed tile, as the specification's section Receive force in the tile states cycle by
cycle.

Releases 1.5 and 1.6 are not yet released. In the working build `dm_tile_eco2` and `dm_cluster_eco4` give
SIGNOFF PASS (run signoff-eco4), and every own check passes on the new top: the clamp check with its enable
trace, the isolation simulation in both simulators, four-state reset, scan shift through all 37 chains,
full scan at both levels, flat timing, the drop, clock gates, both tree reports, the power unit bench and
its proof, and the configuration reset tests with their 400 cold starts. The release run, `make signoff`
and then `make release` from a clean checkout with `build/` empty, has not been made.

Releases 1.4, 1.3, 1.2, 1.1 and 1.0 are commits 6f33940, bd7974e, fc9542f, d8551cd and f9d7958, and each
builds from its own commit. `make signoff-eco3` and `make release-eco3` sign release 1.5's layouts with its
own configurations, `make signoff-eco2` and `make release-eco2` release 1.4's, `make signoff-eco1` and
`make release-eco1` release 1.3's, and `make signoff-base` and `make release-base` release 1.2's. Nothing
stands in `tb/pending` or `signoff/pending`.

## Targets and results

Release 1.6's figures come from run signoff-eco4 in the working build; release 1.4's (run release-1.4) stand
beside them. Release 1.5's top (run signoff-eco3) read the same figures as release 1.6's. The tile is
release 1.4's, signed again in run signoff-eco4 with the same figures. Power is taken over the workload's
full-rate window at both levels. The run records are in [runs/runs.rst](runs/runs.rst).

| target | specification or goal | release 1.6 | release 1.4 | run |
|---|---|---|---|---|
| reload after `rst_n` | the last applied configuration back after every `rst_n`, whatever its length and succession (specification, Resets) | back after every length from 4 to 230 cycles and every second pulse 0 to 48 cycles behind the first, within 34 cycles at the pins | lost after 22 cycles and more, and after a second pulse 13 to 27 cycles behind the first | config-handshake-1 |
| cold start, both resets at their minimum, `rst_n` ending first | no ready and CTRL 0, K 192, N 108 until software applies | 400 of 400 random start states | 27 of 400 load unreset values | config-handshake-1 |
| shaped-path enable against a power-down | never enabled behind closed clamps, the outcome by offset of r (specification's interface, Requests that meet) | `enable_powerdown` passes at all 25 offsets, boundary at +1; the unit bench and the proof of the four rules pass | fails at offsets -3 to +1 | power-meetings-1 |
| `rst_n` against the clamps | clamps closed no later than the tile's last edge, `pwr_iso_ack` never ahead of them, the isolated state at the pins by the end of the shortest `rst_n` | clamps, acknowledge and tile enables at edge 3, tile clocks stop after edge 5 | acknowledge at edge 3, clamps at edge 6 | power-reset-1, signoff-eco4 |
| top logic cells added, removed or resized by the release's ECO | release 1.5: at most 16 against release 1.2's top; release 1.6: none against release 1.5's; none moved, fill and tap apart | release 1.6: none, 2 pins reconnected; release 1.5: 16 added (5 gates, 8 OR2 at the clamp copies, an AND2 on the configuration reset, 2 tap buffers), 71 fill removed; none moved | (tile ECO: 1 resized) | config-eco-1, power-eco-1 |
| routed top against the patched RTL | equivalent | equivalent (tiles as black boxes, `scan_en` at 0); release 1.5's top found different | | config-eco-1 |
| tile | release 1.4's netlist, DEF, GDS, LEF and views byte for byte | equal (the GDS apart from its time stamps) in release 1.5's comparison; not compared again | | signoff-eco3 |
| clamp check with the enable trace | every clamp's enable traced to its tile's `clamp_local` | 392 of 392 traced; tile 0's enable tied low fails at its 49 clamps | no trace | signoff-eco4 |
| flops outside the scan chains | none at either level | none | none | signoff-eco4 |
| core clock, SS 0.63 V 100 C with 5% OCV, every mode | setup slack not negative at 1.176 ns; goal +47 ps at each level | tile +52.6 ps, cluster +57.5 ps, flat timing passes (+43.4 ps) | tile +52.6 ps, cluster +60.0 ps, flat +43.4 ps | signoff-eco4 |
| hold at FF (and every corner) | not negative, reported beside release 1.4's | tile +10.4 ps, cluster +5.7 ps, flat timing passes (+3.3 ps) | tile +10.4 ps, cluster +5.7 ps, flat +3.2 ps | signoff-eco4 |
| hold cells at the top | at most 2,018 (release 1.0) | 921 | 921 | signoff-eco4 |
| clock skew at the top over timed register pairs | at most 40 ps at SS and at FF | 34.1 ps at SS, 23.6 ps at FF | 34.1 ps at SS, 23.6 ps at FF | signoff-eco4 |
| ring clock and scan shift | 10 ns each | met at both levels and flat | met | signoff-eco4 |
| framer and FEC port budgets | 420 ps and 600 ps from the mean clock arrival | met | met | signoff-eco4 |
| clock gating | throughout, every mode | 55.0% of the tile's 9,597 register bits and 45.9% of the top's behind a gate | the same | signoff-eco4 |
| tile power, full-rate window | goal 34.09 mW | 33.986 mW | 33.986 mW | signoff-eco4 |
| top's own power, full-rate window | goals 29.728 mW and 33.58 mW | 29.622 mW | 29.621 mW | signoff-eco4 |
| cluster power, full-rate window | goal 306.30 mW | 301.51 mW | 301.51 mW | signoff-eco4 |
| top cell area | goal 7,022.1 um2 | 6,766.8 um2 | 6,764.8 um2 | signoff-eco4 |
| top cells | limit 28,000 (bar 42,000 synthesized) | 39,463 placed | 26,853 synthesized, 39,447 placed | config-eco-1 |
| SLVT share | at most 35% | 0% at both levels | 0% | signoff-eco4 |
| cluster outline, pins, tile slots and bumps | those of release 1.2; die at most 175,330 um2 | unchanged, 175,329 um2 | the same | signoff-eco4 |
| throughput | 1.0 amplitude per lane per cycle each way | 1.0 and 1.0 | the same | signoff-eco4 |
| static IR drop per rail, both levels, 1.25 x full-rate power, FF | 3% | VDD 2.38%; VDD_DM 2.42% (cluster 1.99%, tile 0.44%); VSS 2.27% (cluster 1.84%, tile 0.42%) | VDD 2.38%; VDD_DM 2.42%; VSS 2.27% | signoff-eco4 |
| tile outputs without a clamp | zero | zero of 392 | zero | signoff-eco4 |
| isolation simulation of the netlist | no unknown, bypass traffic exact; with the clamps set, tile chains at 0 and the overflow count unchanged | passes in Icarus and the main simulator; fails on tile 0's clamp enable tied low | the same | signoff-eco4 |
| four-state reset | no control output unknown after reset | passes, on the patched RTL | passes | signoff-eco4 |
| scan shift through every chain | passes | all 37 chains in four and two states | all 37 | signoff-eco4 |
| buffer miss rate | below 1 in 10^17 lane blocks | bound 1 in 10^17.9 (transmit), 10^18.1 (receive) | the same | buffer sizing document |
| mutants, whole draw | 85% | tile 30 of 30, cluster 26 of 30 | tile 30 of 30, cluster 26 of 30 | signoff-eco4 |
| mutants, control draw | 70% | tile 18 of 20, cluster 18 of 20 | tile 18 of 20, cluster 18 of 20 | signoff-eco4 |

## RTL freeze

The RTL was frozen again at commit b357b16, with `LANES` = 10 and bit buffers of 104 and 176 bits.
The tile's outline was set from 58% utilization of that tile: 126.09 x 126.09 um, a die of
15,898.7 um2. The cluster's die is an L in a 414.666 x 422.820 um box, 175,329 um2 as sign-off counts
it (the L itself covers 157,286 um2). Later RTL changes need a reason from a report, a review or a
failing test.

## Using the repository

The project needs the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3.11 with
pytest, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS is
signed off.

| command | what it does |
|---|---|
| `make check` | the CI checks, side by side: model and script tests; lock, design, bench, coverage and mutants of both levels; and the layout chain of the tile flow through placement, equivalence of the placed tile with its RTL, early sign-off of both levels and the floorplan check |
| `make gds-tile`, `make gds-cluster` | each level from RTL to GDS, through routing and the ECO stage |
| `make eco-tile`, `make eco-cluster` | the ECO stage on the routed database: repair on extracted wires, then incremental routing |
| `make vias-tile`, `make vias-cluster` | routed vias by cut layer with the single-cut share |
| `make check-clock-gates`, `make check-clock-tree` | the gated share, test enables and chains on the final netlists; latency, skew and each gate's enable slack at both corners |
| `make check-top-tree` | the top's hold cells sorted by the path each serves, latency by sink class, skew over timed register pairs, clock-tree cells and the ten worst setup paths at SS and FF; fails above 2,018 hold cells or 40 ps of skew |
| `make balance-cluster` | the leaf-balancing stage on the routed top, between routing and the ECO stage |
| `make gating-tables` | register groups of each level with their gates, from synthesis |
| `make eco1-tile`, `make eco1-views-tile`, `make eco1-cluster` | release 1.3's ECO on release 1.2's final tile, its views, and the cluster streamed with it; `make eco1-equiv-tile` proves the ECO netlist equal to the patched RTL |
| `make eco2-tile`, `make eco2-views-tile`, `make eco2-cluster` | release 1.4's scan ECO on release 1.3's final tile, its views, and the cluster streamed with it; `make eco2-equiv-tile` proves the ECO netlist equal to the patched RTL with `scan_en` at 0, and `make compare-liberty-eco2` compares its views with release 1.3's |
| `make eco4-cluster`, `make eco4-equiv-cluster` | release 1.6's ECO on release 1.5's final top, and the proof that its routed netlist equals the patched RTL with the tiles as black boxes; `make test-eco4-equiv-cluster` sees release 1.5's top found different |
| `make sim-config-resets`, `make sim-cold-start` | the cluster bench's configuration reset tests on release 1.6's copies: `rst_n` of 4 to 230 cycles in mid-traffic, a second pulse 0 to 48 cycles behind the first, and the cold start four-state and from 400 random start states; `make test-config-released-rtl` sees all three fail on release 1.5's RTL |
| `make eco3-cluster`, `make eco3-equiv-cluster` | release 1.5's ECO on release 1.2's final top, and the proof that its routed netlist equals the patched RTL with the tiles as black boxes; `make test-eco3-equiv-cluster` sees release 1.2's top found different, and `make eco3-test-released-rtl` sees the new cluster test fail on release 1.4's RTL |
| `make sim-power-unit`, `make prove-power` | the unit bench of the power control and the enable logic (one four-state run and four from random start states) and the k-induction proof of the same four rules; `make test-sim-power-unit` and `make test-prove-power` see both fail on release 1.4's RTL |
| `make test-check-clamps-enable` | the clamp check on a netlist with tile 0's clamp enable tied low, where it must fail at each of tile 0's clamps |
| `make check-full-scan` | every sequential cell of each level's final netlist, and of the tile netlist in each of the cluster's slots, in exactly one chain; `make test-check-full-scan` sees release 1.3's tile fail |
| `make test-sim-isolation-clamp0` | the isolation simulation on a netlist with tile 0's clamp enable tied low, where it must fail in both simulators |
| `make eco1-test-released-rtl`, `make eco1-cluster-forces` | the new force order test on release 1.2's RTL, where it must fail; the cluster's forces against the tiles' steps |
| `make compare-release RELEASE_BUILD=...` | against release 1.4's build folder: the tile's netlist, DEF, GDS (time stamps apart), LEF and Liberty views byte for byte, the top's netlist and DEF apart from the ECO's cells, the pins it reconnected, their nets and the fill under the new gates, the tile cell of the cluster's GDS against the tile's GDS, and the cluster's outline, pins, tile slots and bumps; `make test-compare-release-top` sees a moved cell, 17 added cells and a resized tile cell fail, and `make test-compare-release-tile-gds` with release 1.3's cluster GDS sees that GDS fail against the signed tile |
| `make signoff` | release 1.2's databases rebuilt from their own scripts, the four ECOs applied, the sign-off command on release 1.6's configurations (`dm_tile_eco2`, `dm_cluster_eco4`), the own checks on release 1.6's layouts (floorplan, SLVT share, clamps with their enables, isolation simulation, four-state reset, scan shift, flat timing, IR drop at 1.25 times power, clock gates, clock tree, the top's tree report, full scan, the power unit bench and its proof, the configuration reset tests and cold starts), then the hand-off; `make signoff-eco3`, `make signoff-eco2`, `make signoff-eco1` and `make signoff-base` do the same for release 1.5's, 1.4's, 1.3's and 1.2's configurations and layouts |
| `make release` | the sign-off command with `--release` on release 1.6's configurations, on the layouts that `make signoff` built; fails unless both give SIGNOFF PASS (`make release-eco3`, `make release-eco2`, `make release-eco1`, `make release-base` for releases 1.5, 1.4, 1.3 and 1.2) |
| `make handoff` | GDS, netlists, SPEF, the tile's LEF and Liberty at three corners, both levels' chain reports and the table of all 37 chains, every mode's SDC, UPF, bump table, IR maps with their worst regions and the run records in `build/handoff_eco4` (release 1.5's in `build/handoff_eco3`, release 1.4's in `build/handoff_eco2`, release 1.3's in `build/handoff_eco1`, release 1.2's in `build/handoff`), with a manifest |

`build/` holds every built file and may be a link to a cache folder. Set `THREADS` to pin the thread
count, since the layout runs repeat exactly at a fixed count.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the coder, flow control, resets, power
  sequence, floorplan and clocking, sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, handshakes, ring packets and registers.
- [doc/sizing.rst](doc/sizing.rst): the bit-buffer depths.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): the integration notes for the team that places the
  cluster, with the via counts.
- [runs/runs.rst](runs/runs.rst): the run table and the run records.

## Open items

Nothing fails at either level. Release 1.6 closed two faults of the configuration handshake: the reload
after an `rst_n` of 22 cycles or more, or after a second pulse 13 to 27 cycles behind the first, was lost
with the datapath left disabled, and at a cold start 27 of 400 random start states loaded held values that
the ring reset had not yet reached (run config-handshake-1). Release 1.5 closed two faults of the power control that release 1.4 listed. A
shaped-path enable decided in the cycle before a power-down commit or in the four cycles after it passed and
ran the shaped path against clamped tiles; the cluster bench's `enable_powerdown` and the unit bench show it on
release 1.4 and pass on release 1.5 (run power-meetings-1). And `rst_n` stopped the tile clocks a cycle before
the clamps closed while `pwr_iso_ack` led the clamps by three cycles, so the overflow count survived only
because the configuration reset still held it; now the clamps close with the acknowledge, two edges before
each tile's last. The clamp check now traces every clamp's enable to its tile's register and fails on tile
0's enable tied low. Release 1.4 closed the forced-word flop outside the scan chains and the cluster's mutant
93, and release 1.3 the receive force order. What stays open, or was not checked:

- Releases 1.5 and 1.6 are not yet released: release 1.6's configurations pass in the working build (run
  signoff-eco4), and the run of `make signoff` and `make release` from a clean checkout has not been made.
  `make compare-release` was not run for release 1.6, since no build of release 1.4 was at hand.
- While the reload request stands, which is from the first cycle of `rst_n` until the `clk` side has
  loaded, the ring side moves the apply toggle in every `ring_clk` cycle, and the one to three answers
  that follow the load write the same values again. The `clk` side trusts the ring domain again two `clk`
  edges after `ring_rst_n` rises, which is safe only if `ring_clk` ran for the pin's 4 cycles, and both
  resets must be low together at power-up; the specification and the integration notes state both rules.
- Release 1.5's `request_answered` register stays in the ring chain with no other load, since the ECO only
  took its output off the toggle's gate.
- The reload sweeps run each length or gap at one phase of `clk` against `ring_clk`, and their bound of 52
  cycles is taken at the ready pins. The cold start fails on release 1.5's RTL only from random two-state
  starts, not from unknowns, so `make sim-cold-start` runs it from 400 seeds. Sign-off's bench takes
  at most 12 runs, so its run `resets_config` is the locked reset test followed by short sweeps (5 lengths
  and 9 gaps, bypass only), and the cold start is judged by the own checks alone.
- The plan's rst_n fix (the acknowledge at the fourth edge) failed the locked bench's reset test, which checks
  the pins 50 ps before a four-cycle `rst_n` ends (run power-reset-1). Release 1.5 therefore closes the clamps
  and clears the tile enables at the third edge, which takes an OR2 at each clamp copy beside the clamps and a
  reset of the enable logic from the synchronizer, and so 16 ECO cells, the bound, against the plan's count of
  about 5. On a power-down the copies beside the clamps set one cycle earlier than in release 1.4, and the enable
  logic's registers take `rst_n` one cycle earlier.
- The unit bench's glue around the two units is a copy of the top's lines for each release
  (`IDLE_CYCLES` = 4 included), which a later change of the top would not reach. It holds `ring_rst_n` high
  and `scan_en` low and drives the port-empty flags at random. The proof shows only the first failure on
  release 1.4, the `rst_n` fault; the shaped-rise fault is shown by the benches. The proof's models of the kit
  cells are its own, its clock gate without the latch.
- The cluster test places r from the enable's effect at `fr_in_ready`, three edges after the decision, and from
  the two-flop request synchronizer, both read from the RTL. Its continuous check of the acknowledge sees the
  enable only through `fr_in_ready`, STATUS is read about every 70 cycles, only the first three whole blocks
  of each case must come back, and its wait for a repeated clock phase ties it to the default period. It runs
  with the clamp test as one bench run (`power`), since sign-off takes at most 12 runs, which now take 53 s
  (CI's function check of release 1.6) against the 40 s that sign-off advises.
- The clamp check's trace knows buffers, inverters and two-input gates by their cell names, and does not check
  what the `clamp_local` register is loaded with; the isolation simulation and the unit bench cover that. It
  still rejects a NOR2 followed by an inverter, which would be correct.
- The release comparison compares the tile's GDS with the stream's time stamps left out, and lists the pins
  that the ECO reconnected without bounding them.
- The top's worst setup path in sign-off, in the bit merge's port, reads +57.5 ps against release 1.4's +60.0 ps.
- The full-scan check counts membership only. A plain flop written into a chain report would pass it; the
  chains' wiring, order and polarity are the scan table's and the scan shift simulation's.
- Tile chain 2, and cluster chain 4 t + 2 of every tile, now invert from `scan_in` to `scan_out`, since the
  chain's end cell was kept; the chain reports, the scan table and the integration notes give the polarity.
- The new flop's scan enable joins the `scan_en` branch that drives its successor in the chain, not the port
  net itself.
- The release 1.4 tile's LEF differs from release 1.3's in 10 lines of implant-layer obstruction where the
  flop left and where it stands; size, pins and routing-layer obstructions are equal. Sign-off counts 6
  nets rerouted where the ECO stage counts 5 (run scan-eco-1).

- Two points of release 1.3's outcome differ from the plan's wording. Where the forced word has to wait for
  output room, the steps yield for one more cycle after each cycle in which the word waits with room, so that
  the word is never decided in the cycle after a step, whose carry may still be writing the bits it reads; the
  plan has the steps yield until the release and no longer. And a stream that stored no bit at the release
  but has started a new run by the time the forced word is decided puts that run's first bit into the word
  as it stands, not a 0; that bit is a held 0 unless the run started at a block's first step.
- Sign-off's frozen check at the top compares the netlist and the clock tree with release 1.2's final
  netlist only: it takes no start that equals the final layout, and the top's DEF is release 1.2's byte for
  byte in releases 1.3 and 1.4. Each ECO's cluster stage fails unless that DEF is equal, and
  ``make compare-release`` holds the outline, pins, tile slots and bumps.
- Release 1.3's tile LEF differs from release 1.2's in 30 lines of implant-layer obstruction where the new
  cells stand. Size, pins and routing-layer obstructions are equal.
- ``rx_bits_ready`` reaches the tile's receive decode in the same cycle, so its setup and hold arcs follow
  the ECO (setup up to 17.1 ps smaller, hold up to 5.8 ps larger at SS, none at FF); the top was signed with
  these views.
- The tile bench's exact check of a force rests on its cycle model of the receive timing; with the
  cycle-by-cycle comparison off, half of its deliberate faults pass. Three readings of the specification in
  that model are shared with the RTL. The phase of a pending force that an enable fall or reset meets is
  judged at the ports only. At (255, 128) no carry occurs, so the carry cases run at (120, 68), and runs of
  176 and 254 held ones cannot be built, since the steps stop at 173 stored bits (run force-order-1).
- Whether the cluster can present a force during a tile's step rests on the argument from the stall count
  and on the 24 forces of the cluster bench's miss run (run force-order-2).

- Release 1.1 leaves 3,520 receive-buffer bits of each tile without a gate, since every bit has an
  enable of its own in the frozen RTL, and most of the gated tile registers load on every full-rate
  cycle, so the tile saves 5.3% and no more. The gates take the place of hold multiplexers, which is
  where most of the saving lies (runs gating-3 to gating-5).
- The ECO stage now lets a worst slack fall by up to 1 ps while it stays positive (run gating-2).
- Release 1.2 places each tile's clock gate beside the tile's clock pin, but the tile's clock and its
  skid buffers' clocks still part 37 to 172 ps from the root at SS, not on one local branch beside the
  tile as review row H2 asks. A branch buffer beside each tile that took both made the tree deeper and
  its skew three times wider, and was not kept (run tree-5). The tile-port hops need 5 hold cells.
- The top's setup slack depends on which register sign-off finds nearest the mean clock arrival, from
  which the port budgets count: the same layout read +25.8 ps in a session that picked another register
  (run tree-4). The flat timing check reads +43.4 ps at SS with the tiles' own wires, under the +47 ps goal
  that sign-off's top-level figure meets. Sign-off's hold at FF is +5.7 ps, against the ECO stage's
  10 ps margin on its own extraction.
- Sign-off's own clock skew figure for the top reads 47.0 ps (release 1.1: 71.7 ps). It is the command's
  own measure, not the specification's; the specification's skew over timed register pairs with the
  common path removed, which the project's tree report holds to 40 ps, reads 34.1 ps at SS.
- No lockup latch is used; a scan hop that crosses leaves takes hold repair's buffer on its own scan-in
  pin (one cell on all but one of about 125 such hops).
- The tile is 2.6 times and the top 2.3 times its planned size; the specification gives the measured
  sizes and why.
- Release 1.3's and 1.4's draws are taken on the patched copies, so their numbering differs from release
  1.2's. Release 1.3's survivor 93 is caught in release 1.4; release 1.2's explanations below cover the
  others.
- The cluster's mutant survivors 6, 8, 14 and 28 (whole draw) and 101 and 104 (control draw) are not
  caught. 8 and 14 are equivalent, 6 and 104 need a receive stream that owes bits, which the cluster
  cannot give, 28 only runs a tile's clock while the tile is held in reset, and 101 writes a place that
  is overwritten before it is read (runs bench-2 and bench-3). The tile's control survivors 98 and 102
  are equivalent, 98 by a proof on the resolver and 102 by an inductive proof that assumes two input
  rules of the tile, which the tile bench keeps but no proof shows (run mutants-tile-1).
- The cluster bench's check of a receive force rests on outcomes that do not change over the steps
  at which the force can meet the stream, and it leaves out the data of the other released streams
  (run bench-3).
- The cluster bench judges a full buffer from the pins, about 20 bits loose; the tile bench checks the
  fill exactly.
- Every routed via is a single cut: the router adds no redundant via, and the kit's width rules allow
  none on signal layers (run vias-1). Line-end extension was not examined.
- The DRC deck runs on a sample of each die's windows. ASAP7 has no LVS deck, so sign-off traces metal
  and vias to the cell pins without extracting devices.
- Each level is extracted with the kit's one set of RC rules, so the hand-off gives one SPEF a level.
