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

The final cluster of release 1.2, which release 1.3 keeps byte for byte, after routing, leaf balancing and the ECO stage (run release-1.2), with the
whole die and the top's 39,447 cells coloured by unit: the L with the FEC encoder's interleaver in the
northeast notch, the port registers and queues beside the framer pins on the west edge and the FEC pins on
the south edge, the skid buffers in the channels at each tile's ports, the bypass mapper along the south
edge, and the ring and configuration at the north end of the west arm, where its pins are. Gates and
buffers that synthesis and repair left without a module name take the unit of the nearest named register
along their nets, so the counts in the legend are estimates. `make picture-cluster` draws it from the
final DEF.

Release 1.3 corrects the order of the tile's receive force as a functional ECO on release 1.2's routed
tile. A force that met a receive step used to send a word with zeros before the release; now the release
comes two or three cycles after the pulse without waiting for output room, the steps yield until then, and
the forced word is the next word decided, as the specification's section Receive force in the tile states
cycle by cycle. The change is a patch in `eco/` that make applies to a copy of the RTL, with the tile bench's
new test as a second patch, and a script on release 1.2's final tile database that adds 10 cells into runs
of fill beside the decode, removes one, reroutes 20 nets and moves nothing else. The top is release 1.2's,
signed again with the ECO tile's views, and its GDS carries the ECO tile.

Release 1.3 is commit bd7974e. `make signoff THREADS=8` (5,237 s) and then `make release THREADS=8` (3,590 s) from a clean
checkout of that commit, with `build/` empty, rebuilt release 1.2's databases from their own scripts,
applied the ECO and gave SIGNOFF PASS on both ECO configurations (`dm_tile_eco1`, `dm_cluster_eco1`) in the
plain run and with `--release`; every one of the project's own checks passed on the ECO layouts, and the
hand-off was written with a manifest that names the commit (run release-1.3). Later commits add only
records and documents. Nothing stands in `tb/pending` or `signoff/pending`. Releases 1.2, 1.1 and 1.0 are
commits fc9542f, d8551cd and f9d7958, and each builds from its own commit; `make signoff-base` and `make
release-base` still sign release 1.2's layouts with its own configurations.

## Targets and results

Release 1.3's figures come from run release-1.3; release 1.2's stand beside them. The top's layout is release
1.2's byte for byte, so the top's own figures are release 1.2's unless the ECO tile's views moved them.
Power is taken over the workload's full-rate window at both levels. The run records are in
[runs/runs.rst](runs/runs.rst).

| target | specification or goal | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| receive force order at the tile | the specification's section Receive force in the tile, exactly | the tile bench's `rxforce_order` passes; it fails on release 1.2's RTL at cycle 80 | fails | force-order-1, release-1.3 |
| tile logic cells added, removed or resized by the ECO | at most 20, none moved, fill and tap apart | 10 added, 1 removed, 0 resized, 0 moved (38 fill removed, 4 added) | | force-eco-3, release-1.3 |
| tile pins, outline and LEF | those of release 1.2 | size, pins and routing-layer obstructions equal; 30 lines of implant obstruction differ where the new cells stand | | compare-3 |
| tile timing views | release 1.2's within a stated tolerance | every arc within 2 ps, but `rx_bits_ready` (setup up to 17.1 ps smaller, hold up to 5.8 ps larger at SS, none at FF) | | force-eco-3 |
| cluster top | release 1.2's netlist, placement, clock tree, pins and outline | DEF equal byte for byte, netlist and clock tree held by sign-off; the tile cell of the cluster's GDS equals the ECO tile's GDS | | compare-3, release-1.3 |
| core clock, SS 0.63 V 100 C with 5% OCV, every mode | setup slack not negative at 1.176 ns; goal +47 ps at each level | tile +52.6 ps, cluster +60.0 ps, flat timing passes (+43.4 ps) | tile +52.6 ps, cluster +60.0 ps | release-1.3 |
| hold at FF (and every corner) | not negative, reported beside release 1.2's | tile +10.4 ps, cluster +5.7 ps, flat timing passes (+3.2 ps) | tile +10.4 ps, cluster +5.7 ps | release-1.3 |
| hold cells at the top (hold buffers, delay cells, lockup latches, other scan-in drivers) | at most 2,018 (release 1.0) | 921 | 921 | release-1.3 |
| clock skew at the top over timed register pairs, tile pairs included | at most 40 ps at SS and at FF | 34.1 ps at SS, 23.6 ps at FF | the same | release-1.3 |
| clock latency at the top, SS | no higher than release 1.1's 528 ps | 527.6 ps at most by the clock-tree report | the same | release-1.3 |
| ring clock and scan shift | 10 ns each | met at both levels and flat | met | release-1.3 |
| setup and hold uncertainty | 25 ps and 8 ps | in every constraint file | the same | release-1.3 |
| framer and FEC port budgets | 420 ps and 600 ps from the mean clock arrival | met | met | release-1.3 |
| clock gating | throughout, every mode | 55.0% of the tile's 9,597 register bits and 45.9% of the top's behind a gate; the new flop is not gated | 55.0% of 9,596 | release-1.3 |
| tile power, full-rate window | goal 34.09 mW | 33.986 mW | 33.985 mW | release-1.3 |
| top's own power, full-rate window | goals 29.728 mW and 33.58 mW | 29.621 mW | 29.621 mW | release-1.3 |
| cluster power, full-rate window | goal 306.30 mW | 301.51 mW | 301.50 mW | release-1.3 |
| top cell area | goal 7,022.1 um2 | 6,764.8 um2 | 6,764.8 um2 | release-1.3 |
| tile cells | limit 52,000 (bar 78,000 synthesized) | 63,300 synthesized, 66,785 placed | 63,622 synthesized, 66,776 placed | release-1.3 |
| top cells | limit 28,000 (bar 42,000 synthesized) | 26,853 synthesized, 39,447 placed | the same | release-1.3 |
| SLVT share | at most 35% | 0% at both levels | 0% | release-1.3 |
| utilization | at most 58% | tile 55.38% at the floorplan; cluster 23.09% placed | the same | release-1.3 |
| cluster outline, pins and bumps | those of release 1.2; die at most 175,330 um2 | unchanged, 175,329 um2 | | compare-3, release-1.3 |
| channels between tiles | at most 10 um | 8.118 um | 8.118 um | release-1.3 |
| throughput | 1.0 amplitude per lane per cycle each way | 1.0 and 1.0 at both levels | the same | release-1.3 |
| static IR drop per rail, both levels, 1.25 x full-rate power, FF, over sign-off's power window | 3% | VDD 2.38%; VDD_DM 2.42% (cluster 1.99%, tile 0.44%); VSS 2.27% (cluster 1.84%, tile 0.42%) | the same | release-1.3 |
| tile outputs without a clamp | zero | zero of 392 | zero | release-1.3 |
| isolation simulation of the netlist | no unknown, bypass traffic exact | passes | passes | release-1.3 |
| four-state reset | no control output unknown after reset | passes, on the patched RTL | passes | release-1.3 |
| scan shift through every chain | passes | all 37 chains in four and two states, with the ECO tile's netlist | all 37 | release-1.3 |
| buffer miss rate | below 1 in 10^17 lane blocks | bound 1 in 10^17.9 (transmit), 10^18.1 (receive) at depths 104 and 176 | the same | buffer sizing document |
| mutants, whole draw | 85% | tile 30 of 30, cluster 26 of 30 | tile 30 of 30, cluster 26 of 30 | release-1.3 |
| mutants, control draw | 70% | tile 18 of 20, cluster 17 of 20 | tile 18 of 20, cluster 18 of 20 | release-1.3 |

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
| `make eco1-test-released-rtl`, `make eco1-cluster-forces` | the new force order test on release 1.2's RTL, where it must fail; the cluster's forces against the tiles' steps |
| `make compare-release RELEASE_BUILD=...` | the tile's LEF, its netlist and DEF apart from the ECO's cells and fill, its timing views, the tile cell of the cluster's GDS against the tile's GDS, and the cluster's outline, pins and bumps, against a build folder of an earlier release |
| `make signoff` | release 1.2's databases rebuilt from their own scripts, the ECO applied, the sign-off command on both ECO configurations, the own checks on the ECO layouts (floorplan, SLVT share, clamps, isolation simulation, four-state reset, scan shift, flat timing, IR drop at 1.25 times power, clock gates, clock tree and the top's tree report), then the hand-off; `make signoff-base` does the same for release 1.2's configurations and layouts |
| `make release` | the sign-off command with `--release` on both ECO configurations, on the layouts that `make signoff` built; fails unless both give SIGNOFF PASS (`make release-base` for release 1.2's) |
| `make handoff` | GDS, netlists, SPEF, the tile's LEF and Liberty at three corners, every mode's SDC, UPF, bump table, IR maps with their worst regions and the run records in `build/handoff_eco1` (release 1.2's in `build/handoff`), with a manifest |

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

Nothing fails at either level. Release 1.3 closed the receive force order: a force that met a receive step
used to send a word before its release, which release 1.2's tests never applied (run mutants-tile-1); the
new tile test applies it in every phase and fails on release 1.2's RTL (run force-order-1). What stays
open, or was not checked:

- Two points of release 1.3's outcome differ from the plan's wording. Where the forced word has to wait for
  output room, the steps yield for one more cycle after each cycle in which the word waits with room, so that
  the word is never decided in the cycle after a step, whose carry may still be writing the bits it reads; the
  plan has the steps yield until the release and no longer. And a stream that stored no bit at the release
  but has started a new run by the time the forced word is decided puts that run's first bit into the word
  as it stands, not a 0; that bit is a held 0 unless the run started at a block's first step.
- The forced-word flop is a plain flop outside the four scan chains, which stay as release 1.2 stitched
  them, so scan reaches its next-state cone only through the registers around it.
- Sign-off's frozen check at the top compares the netlist and the clock tree with release 1.2's final
  netlist only: it takes no start that equals the final layout, and the top's DEF is release 1.2's byte for
  byte. The ECO's cluster stage fails unless that DEF is equal, and ``make compare-release`` holds the
  outline, pins, tile slots and bumps.
- The ECO tile's LEF differs from release 1.2's in 30 lines of implant-layer obstruction where the new cells
  stand. Size, pins and routing-layer obstructions are equal.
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
- Release 1.3's draws are taken on the patched copies, so their numbering differs from release 1.2's. The
  cluster's control draw has a new survivor, 93: the clamp register of tile 0 stuck at 0, so that tile's
  clamps never close. The RTL bench runs every tile powered, so no clamp is ever needed there; the gate-level
  isolation simulation, an own check, drives an unpowered tile and passes. No better test was added within
  this release, whose benches are release 1.2's but for the tile's new test. Release 1.2's explanations
  below cover the others.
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
