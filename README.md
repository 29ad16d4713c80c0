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

The final cluster of release 1.2, which releases 1.3 and 1.4 keep byte for byte, after routing, leaf balancing and the ECO stage (run release-1.2), with the
whole die and the top's 39,447 cells coloured by unit: the L with the FEC encoder's interleaver in the
northeast notch, the port registers and queues beside the framer pins on the west edge and the FEC pins on
the south edge, the skid buffers in the channels at each tile's ports, the bypass mapper along the south
edge, and the ring and configuration at the north end of the west arm, where its pins are. Gates and
buffers that synthesis and repair left without a module name take the unit of the nearest named register
along their nets, so the counts in the legend are estimates. `make picture-cluster` draws it from the
final DEF.

Release 1.4 puts release 1.3's forced-word flop into a tile scan chain, as a second ECO on release 1.3's
routed tile, and catches the cluster's clamp mutant 93. A script on release 1.3's final tile database
replaces the plain flop by a scan flop of the tile's usual kind under the same name, in a run of fill beside
its gates, and joins it into chain 2 at the hop that adds the least wire (1.08 um); no other cell moves and
five nets are rerouted. A new own check holds every sequential cell of both levels, each tile slot of the
cluster included, in exactly one chain. The cluster bench gets a test, as a patch in `eco/` applied to a
copy, that pulses `rst_n` in mid-traffic, which stops the tiles a cycle before their clamps close; it fails
when tile 0's clamps never close. The isolation simulation now drives each unpowered tile's outputs in turn,
in two simulators, and sign-off's faults check sees it fail on a netlist with tile 0's clamp enable tied
low. The RTL is release 1.3's patched copy and the top is release 1.2's, signed again with the new tile's
views and streamed with its GDS.

Release 1.3 corrected the order of the tile's receive force as a functional ECO on release 1.2's routed
tile, as the specification's section Receive force in the tile states cycle by cycle: a patch in `eco/`
applied to a copy of the RTL, with the tile bench's new test as a second patch, and a script on release
1.2's final tile that adds 10 cells, removes one and moves nothing else.

Release 1.4 is commit 6f33940. `make signoff THREADS=8` (6,974 s) and then `make release THREADS=8`
(5,786 s) from a clean checkout of that commit, with `build/` empty, rebuilt release 1.2's databases from
their own scripts, applied both ECOs and gave SIGNOFF PASS on release 1.4's configurations (`dm_tile_eco2`,
`dm_cluster_eco2`) in the plain run and with `--release`; every one of the project's own checks passed on
the new layouts, the full-scan check among them, and the hand-off was written with a manifest that names
the commit (run release-1.4). Later commits add only records and documents.

Releases 1.3, 1.2, 1.1 and 1.0 are commits bd7974e, fc9542f, d8551cd and f9d7958, and each builds from its
own commit. `make signoff-eco1` and `make release-eco1` still sign release 1.3's layouts with its own
configurations, and `make signoff-base` and `make release-base` release 1.2's. Nothing stands in
`tb/pending` or `signoff/pending`.

## Targets and results

Release 1.4's figures come from run release-1.4, and equal those of run signoff-eco2 in the working build; release 1.3's stand beside them. The top's layout is
release 1.2's byte for byte, so the top's own figures are release 1.2's unless the tile's views moved them.
Power is taken over the workload's full-rate window at both levels. The run records are in
[runs/runs.rst](runs/runs.rst).

| target | specification or goal | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| flops outside the scan chains | none at either level | none: every one of the tile's 9,597 and the top's 10,553 sequential cells in exactly one chain, in every tile slot too | `rx_force_word` in every tile | full-scan-1, signoff-eco2 |
| tile logic cells added, removed or resized by the release's ECO | at most 8 (release 1.3: 20), none moved, fill and tap apart | 1 resized (the flop, swapped for a scan flop and placed in fill); 13 fill removed, 10 added | 10 added, 1 removed | scan-eco-1 |
| changed tile chain | the plan's hop of least added wire | chain 2, 2,400 flops, inverting end to end; 1.08 um added between `settled[2]` and `held[0]` of receive lane 5, stream 1 | 2,399 | scan-eco-1 |
| mutant 93 (tile 0's clamp enable stuck at 0) | caught | caught by the cluster bench's `clamp_reset` at cycle 1206; the isolation simulation fails on the same fault in the netlist (sign-off's faults check) | survives | clamp-1, signoff-eco2 |
| tile pins, outline and LEF | those of release 1.3 | size, pins and routing-layer obstructions equal; 10 lines of implant obstruction differ | | scan-eco-1 |
| tile timing views | release 1.3's within 2 ps, `rx_bits_ready` within 25 ps | every arc within 0.12 ps | | scan-eco-1 |
| cluster top | release 1.2's netlist, placement, clock tree, pins and outline | DEF equal byte for byte, netlist and clock tree held by sign-off; the tile cell of the cluster's GDS equals the new tile's GDS, and release 1.3's cluster GDS fails against it | the same with release 1.3's tile | scan-eco-1 |
| receive force order at the tile | the specification's section Receive force in the tile, exactly | the tile bench's `rxforce_order` passes | the same | release-1.4 |
| core clock, SS 0.63 V 100 C with 5% OCV, every mode | setup slack not negative at 1.176 ns; goal +47 ps at each level | tile +52.6 ps, cluster +60.0 ps, flat timing passes (+43.4 ps) | the same | release-1.4 |
| hold at FF (and every corner) | not negative, reported beside release 1.3's | tile +10.4 ps, cluster +5.7 ps, flat timing passes (+3.2 ps) | tile +10.4 ps, cluster +5.7 ps | release-1.4 |
| hold cells at the top (hold buffers, delay cells, lockup latches, other scan-in drivers) | at most 2,018 (release 1.0) | 921 | 921 | release-1.4 |
| clock skew at the top over timed register pairs, tile pairs included | at most 40 ps at SS and at FF | 34.1 ps at SS, 23.6 ps at FF | the same | release-1.4 |
| ring clock and scan shift | 10 ns each | met at both levels and flat | met | release-1.4 |
| setup and hold uncertainty | 25 ps and 8 ps | in every constraint file | the same | release-1.4 |
| framer and FEC port budgets | 420 ps and 600 ps from the mean clock arrival | met | met | release-1.4 |
| clock gating | throughout, every mode | 55.0% of the tile's 9,597 register bits and 45.9% of the top's behind a gate; the forced-word flop is not gated | the same | release-1.4 |
| tile power, full-rate window | goal 34.09 mW | 33.986 mW | 33.986 mW | release-1.4 |
| top's own power, full-rate window | goals 29.728 mW and 33.58 mW | 29.621 mW | 29.621 mW | release-1.4 |
| cluster power, full-rate window | goal 306.30 mW | 301.51 mW | 301.51 mW | release-1.4 |
| top cell area | goal 7,022.1 um2 | 6,764.8 um2 | 6,764.8 um2 | release-1.4 |
| tile cells | limit 52,000 (bar 78,000 synthesized) | 63,300 synthesized, 66,785 placed | the same | release-1.4 |
| top cells | limit 28,000 (bar 42,000 synthesized) | 26,853 synthesized, 39,447 placed | the same | release-1.4 |
| SLVT share | at most 35% | 0% at both levels | 0% | release-1.4 |
| utilization | at most 58% | tile 55.38% at the floorplan; cluster 23.09% placed | the same | release-1.4 |
| cluster outline, pins and bumps | those of release 1.2; die at most 175,330 um2 | unchanged, 175,329 um2 | the same | scan-eco-1 |
| channels between tiles | at most 10 um | 8.118 um | 8.118 um | release-1.4 |
| throughput | 1.0 amplitude per lane per cycle each way | 1.0 and 1.0 at both levels | the same | release-1.4 |
| static IR drop per rail, both levels, 1.25 x full-rate power, FF, over sign-off's power window | 3% | VDD 2.38%; VDD_DM 2.42% (cluster 1.99%, tile 0.44%); VSS 2.27% (cluster 1.84%, tile 0.42%) | the same | release-1.4 |
| tile outputs without a clamp | zero | zero of 392 | zero | release-1.4 |
| isolation simulation of the netlist | no unknown, bypass traffic exact; with the clamps set, tile chains at 0 and the overflow count unchanged while each tile's outputs are driven | passes in Icarus and the main simulator; fails on tile 0's clamp enable tied low | passes (Icarus, without the per-tile phases) | clamp-1, signoff-eco2 |
| four-state reset | no control output unknown after reset | passes, on the patched RTL | passes | release-1.4 |
| scan shift through every chain | passes | all 37 chains in four and two states, chain 4 t + 2 with 2,400 flops | all 37 | release-1.4 |
| buffer miss rate | below 1 in 10^17 lane blocks | bound 1 in 10^17.9 (transmit), 10^18.1 (receive) at depths 104 and 176 | the same | buffer sizing document |
| mutants, whole draw | 85% | tile 30 of 30, cluster 26 of 30 | the same | release-1.4 |
| mutants, control draw | 70% | tile 18 of 20, cluster 18 of 20 | tile 18 of 20, cluster 17 of 20 | release-1.4 |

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
| `make check-full-scan` | every sequential cell of each level's final netlist, and of the tile netlist in each of the cluster's slots, in exactly one chain; `make test-check-full-scan` sees release 1.3's tile fail |
| `make test-sim-isolation-clamp0` | the isolation simulation on a netlist with tile 0's clamp enable tied low, where it must fail in both simulators |
| `make eco1-test-released-rtl`, `make eco1-cluster-forces` | the new force order test on release 1.2's RTL, where it must fail; the cluster's forces against the tiles' steps |
| `make compare-release RELEASE_BUILD=...` | the tile's LEF, its netlist and DEF apart from the ECO's cells and fill, its timing views, the tile cell of the cluster's GDS against the tile's GDS, and the cluster's outline, pins and bumps, against release 1.3's tile and hand-off in a build folder of that release; `make test-compare-release-tile-gds` sees that release's cluster GDS fail against the new tile |
| `make signoff` | release 1.2's databases rebuilt from their own scripts, both ECOs applied, the sign-off command on release 1.4's configurations (`dm_tile_eco2`, `dm_cluster_eco2`), the own checks on release 1.4's layouts (floorplan, SLVT share, clamps, isolation simulation, four-state reset, scan shift, flat timing, IR drop at 1.25 times power, clock gates, clock tree, the top's tree report and full scan), then the hand-off; `make signoff-eco1` and `make signoff-base` do the same for release 1.3's and release 1.2's configurations and layouts |
| `make release` | the sign-off command with `--release` on release 1.4's configurations, on the layouts that `make signoff` built; fails unless both give SIGNOFF PASS (`make release-eco1`, `make release-base` for releases 1.3 and 1.2) |
| `make handoff` | GDS, netlists, SPEF, the tile's LEF and Liberty at three corners, both levels' chain reports and the table of all 37 chains, every mode's SDC, UPF, bump table, IR maps with their worst regions and the run records in `build/handoff_eco2` (release 1.3's in `build/handoff_eco1`, release 1.2's in `build/handoff`), with a manifest |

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

Nothing fails at either level. Release 1.4 closed two faults that release 1.3 left. Its forced-word flop
stood outside the four scan chains, so full scan no longer held in the tile; it is now a scan flop in chain
2, and the full-scan check, which release 1.3's tile fails (run full-scan-1), passes at both levels. The
cluster's control-draw mutant 93, tile 0's clamp enable stuck at 0, survived release 1.3's draw; the cluster
bench's new test `clamp_reset` catches it (runs clamp-1 and signoff-eco2). Release 1.3 closed the receive
force order, which release 1.2's tests never applied (runs mutants-tile-1 and force-order-1). What stays
open, or was not checked:

- `rst_n` stops the tile clocks a cycle before the clamps close, so every tile's frozen outputs pass the
  clamps for one cycle in the correct design too. The overflow count survives only because the
  configuration reset still holds it, which needs `rst_n` of at least four cycles, the specification's
  minimum, so with no margin (run clamp-1).
- Read from the RTL but not simulated: a shaped-path enable that rises while isolation is being committed may
  run the shaped path against isolated tiles, since the tiles' open state lags the clamp decision by three
  cycles (run clamp-1).
- The clamp check reports no violation on a netlist with tile 0's clamp enable tied low, since it does not
  trace the enable to the power control's register; the isolation simulation catches that netlist. A clamp
  that never opens is not visible to the isolation bench, and its per-tile phases run in 64QAM only.
- The full-scan check counts membership only. A plain flop written into a chain report would pass it; the
  chains' wiring, order and polarity are the scan table's and the scan shift simulation's.
- Tile chain 2, and cluster chain 4 t + 2 of every tile, now invert from `scan_in` to `scan_out`, since the
  chain's end cell was kept; the chain reports, the scan table and the integration notes give the polarity.
- The new flop's scan enable joins the `scan_en` branch that drives its successor in the chain, not the port
  net itself.
- The release 1.4 tile's LEF differs from release 1.3's in 10 lines of implant-layer obstruction where the
  flop left and where it stands; size, pins and routing-layer obstructions are equal. Sign-off counts 6
  nets rerouted where the ECO stage counts 5 (run scan-eco-1).
- The cluster bench's twelve runs took about 56 s beside other runs, against the 40 s that the design file
  gives as their time; sign-off passed them.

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
