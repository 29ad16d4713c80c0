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

The final cluster of release 1.2 after routing, leaf balancing and the ECO stage (run release-1.2), with the
whole die and the top's 39,447 cells coloured by unit: the L with the FEC encoder's interleaver in the
northeast notch, the port registers and queues beside the framer pins on the west edge and the FEC pins on
the south edge, the skid buffers in the channels at each tile's ports, the bypass mapper along the south
edge, and the ring and configuration at the north end of the west arm, where its pins are. Gates and
buffers that synthesis and repair left without a module name take the unit of the nearest named register
along their nets, so the counts in the legend are estimates. `make picture-cluster` draws it from the
final DEF.

Release 1.2 rebuilds the top's clock tree and scan order, with the RTL, the testbench, the tile and the
cluster's outline, pins and bumps of release 1.1. The top's tree now spends no skew on purpose, each
tile's clock gate stands beside the tile's clock pin, a balance stage evens out the routed leaves, the
top's chains are stitched again by clock-tree leaf, and hold repair pads only the ends that miss. The top
needs 921 hold cells against release 1.1's 5,563, its skew over timed register pairs is 34.1 ps at SS
and 23.6 ps at FF against 57.8 and 33.9 ps, and its setup slack as sign-off reads it is +60.0 ps against
+14.6 ps. The tile's LEF, netlist and DEF are release 1.1's line for line (run compare-2).

Release 1.2 is commit fc9542f. `make signoff THREADS=8` (5,246 s) and then `make release THREADS=8` (3,517 s) from a
clean checkout of that commit, with `build/` empty, gave SIGNOFF PASS at `dm_tile` and at `dm_cluster` in
the plain run and with `--release`, every one of the project's own checks passed, and the hand-off was
written with a manifest that names fc9542f (run release-1.2). Later commits add only this record and
documents. Nothing stands in `tb/pending` or `signoff/pending`.
Releases 1.1 and 1.0 are commits d8551cd and f9d7958 and each builds from its own commit.

## Targets and results

Release 1.2's figures come from run release-1.2, whose layouts equal those of run tree-6; release 1.1's stand beside those that moved. The tile is release 1.1's line for line (runs compare-2 and release-1.2). Power is taken
over the workload's full-rate window at both levels. The run records are in [runs/runs.rst](runs/runs.rst).

| target | specification or goal | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C with 5% OCV, every mode | setup slack not negative at 1.176 ns; release 1.2 goal at the cluster +47 ps | tile +52.6 ps, cluster +60.0 ps, flat timing passes (+43.4 ps) | cluster +14.6 ps | release-1.2 |
| hold at FF (and every corner) | not negative | tile +10.4 ps, cluster +5.7 ps, flat timing passes (+3.2 ps) | cluster +9.5 ps | release-1.2 |
| hold cells at the top (hold buffers, delay cells, lockup latches, other scan-in drivers) | at most 2,018 (release 1.0) | 921 | 5,563 | release-1.2, tree-1 |
| clock skew at the top over timed register pairs, tile pairs included | at most 40 ps at SS and at FF | 34.1 ps at SS, 23.6 ps at FF | 57.8 and 33.9 ps | release-1.2, tree-1 |
| clock latency at the top, SS | no higher than the tile pins need and than release 1.1's 528 ps | registers 479.4 to 527.6 ps (tree report); 527.6 ps at most by the clock-tree report, 0.1 ps over release 1.1's 527.5 ps there | registers 486.0 to 554.2 ps | release-1.2, tree-1 |
| clock-tree cells at the top, ``clk`` | reported beside release 1.1's | 801 repeaters, 533 gates, 354.6 um2 | 763 repeaters, 533 gates, 348.3 um2 | release-1.2, tree-1 |
| ring clock and scan shift | 10 ns each | met at both levels and flat | | release-1.2 |
| setup and hold uncertainty | 25 ps and 8 ps | in every constraint file | | release-1.2 |
| framer and FEC port budgets | 420 ps and 600 ps from the mean clock arrival | met | | release-1.2 |
| clock gating | throughout, every mode | 55.0% of the tile's register bits and 45.9% of the top's behind a gate; every test enable on `scan_en`, no gate in a chain | | release-1.2 |
| tile power, full-rate window | goal 34.09 mW | 33.985 mW | | release-1.2 |
| top's own power, full-rate window | goal 29.728 mW (release 1.1), with release 1.1's 33.58 mW | 29.621 mW | 29.728 mW | release-1.2 |
| top's clock power, full-rate window | reported beside release 1.1's | 6.434 mW | 6.251 mW | release-1.2 |
| cluster power, full-rate window | goal 306.30 mW | 301.50 mW | 301.61 mW | release-1.2 |
| top cell area | goal 7,022.1 um2 (release 1.1) | 6,764.8 um2 | 7,022.1 um2 | release-1.2 |
| tile cells | planned 26,000 at 12 lanes, limit 52,000 (bar 78,000 synthesized) | 63,622 synthesized, 66,776 placed | | release-1.2 |
| top cells | planned 14,000, limit 28,000 (bar 42,000 synthesized) | 26,853 synthesized, 39,447 placed | 43,450 placed | release-1.2 |
| SLVT share | at most 35% | 0% at both levels | | release-1.2 |
| utilization | at most 58% | tile 55.38% at the floorplan; cluster 23.09% placed | | release-1.2 |
| tile LEF, netlist and DEF | those of release 1.1 | equal, line for line | | compare-2, release-1.2 |
| cluster outline, pins and bumps | those of release 1.1; die at most 175,330 um2 | unchanged, 175,329 um2 | | compare-2, release-1.2 |
| channels between tiles | at most 10 um | 8.118 um | | release-1.2 |
| throughput | 1.0 amplitude per lane per cycle each way | 1.0 and 1.0 at both levels | | release-1.2 |
| static IR drop, tile share, full-rate power | 0.4% at peak power | 0.32% | | release-1.2 |
| static IR drop per rail, both levels, 1.25 x full-rate power, FF, over sign-off's power window | 3% | VDD 2.38%; VDD_DM 2.42% (cluster 1.99%, tile 0.44%); VSS 2.27% (cluster 1.84%, tile 0.42%) | VDD 2.10%, VDD_DM 2.41%, VSS 2.24% (over 1,239 to 3,656 ns) | release-1.2 |
| tile outputs without a clamp | zero | zero of 392 | | release-1.2 |
| isolation simulation of the netlist | no unknown, bypass traffic exact | passes | | release-1.2 |
| four-state reset | no control output unknown after reset | passes | | release-1.2 |
| scan shift through every chain | passes | all 37 chains, tiles included, in four and two states, with the top's chains in their new order | | release-1.2 |
| buffer miss rate | below 1 in 10^17 lane blocks | bound 1 in 10^17.9 (transmit), 10^18.1 (receive) at depths 104 and 176 | | buffer sizing document |
| mutants, whole draw | 85% | tile 30 of 30, cluster 26 of 30 | | release-1.2 |
| mutants, control draw | 70% | tile 18 of 20, cluster 18 of 20 | | release-1.2 |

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
| `make compare-release RELEASE_BUILD=...` | the tile's LEF, netlist and DEF and the cluster's outline, pins and bumps against a build folder of an earlier release |
| `make signoff` | every level rebuilt to GDS, the sign-off command on both, the own checks (floorplan, SLVT share, clamps, isolation simulation, four-state reset, scan shift, flat timing, IR drop at 1.25 times power, clock gates, clock tree and the top's tree report), then the hand-off |
| `make release` | the sign-off command with `--release` on both levels, on the layouts that `make signoff` built; fails unless both give SIGNOFF PASS |
| `make handoff` | GDS, netlists, SPEF, the tile's LEF and Liberty at three corners, every mode's SDC, UPF, bump table, IR maps with their worst regions and the run records in `build/handoff`, with a manifest |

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

Nothing fails at either level. What stays open, or was not checked:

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
- The cluster's mutant survivors 6, 8, 14 and 28 (whole draw) and 101 and 104 (control draw) are not
  caught. 8 and 14 are equivalent, 6 and 104 need a receive stream that owes bits, which the cluster
  cannot give, 28 only runs a tile's clock while the tile is held in reset, and 101 writes a place that
  is overwritten before it is read (runs bench-2 and bench-3). The tile's control survivors 98 and 102
  are equivalent, 98 by a proof on the resolver and 102 by an inductive proof that assumes two input
  rules of the tile, which the tile bench keeps but no proof shows (run mutants-tile-1).
- A receive force that arrives while a tile takes a receive step pops its word before it releases;
  no run applies a force in that cycle, so the order is untested (run mutants-tile-1).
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
