Orlop-DM cluster integration
============================

``dm_cluster`` is placed in the chip as one hard block. Its die is an L that holds eight copies of the
hardened tile ``dm_tile`` in a grid of three by three slots, with the northeast slot cut away as the
notch. The tiles run on the switchable rail ``VDD_DM`` and the cluster top on the always-on ``VDD``,
with a common ``VSS``. The function, the ports and the registers are defined in the Orlop-DM shaping
cluster specification and the Orlop-DM interface specification. This manual gives what the team that
places the cluster needs, and the files that it receives from ``make handoff``.

Outline
-------

The outline follows from the size of the tile, and the tile size from its cell area. The tile is a
square whose core side is sqrt(A / 0.58) for the cell area A of the tile netlist with its scan flops,
rounded up to the 0.27 um row height, with a margin of 0.54 um on each side (Orlop-DM shaping cluster
specification, section Sizes and margins). ``make outline-tile`` writes the side to
``flow/dm_tile/outline.tcl``, which gives 126.09 um for the 9,063.4 um2 of cells of the tile-synth-2
netlist.

The cluster's floorplan script places the slots and the L from the tile's LEF view. Every value below
follows from the rule in its row, here worked for a 126.09 um tile. The floorplan stage prints the
die, the notch corner and the tile size in its log.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value at a 126.09 um tile
   * - first column x and first row y
     - the 20 um west and south bands, rounded up to the 0.192 um macro grid
     - 20.160 um
   * - second and third column x, and row y
     - the previous one plus the tile and an 8 um channel, rounded up to the macro grid
     - 154.368 um, 288.576 um
   * - tile pitch and channel
     - difference of two columns, and that less the tile
     - 134.208 um, 8.118 um
   * - die width W
     - third column plus the tile, rounded up to the 0.054 um site width
     - 414.666 um
   * - die height H
     - third row plus the tile plus the 8 um north band, rounded up to the row height
     - 422.820 um
   * - notch corner x
     - second column plus the tile, rounded up to the site width
     - 280.476 um
   * - notch corner y
     - third row, rounded down to the row height
     - 288.360 um
   * - die area
     - W H less the notch of (W − x) (H − y)
     - 157,285.9 um2 in a box of 175,329.1 um2

The outline runs (0, 0), (W, 0), (W, y), (x, y), (x, H), (0, H) with the notch corner at (x, y). The
third column's tiles reach the east edge, and the tile in slot (2, 1) ends 7.9 um below the
notch. The rows of the top's cells stop one row below the notch's south edge, because a rail on
the die's inner edge would lose its vias. The notch lies outside the die, and the final DEF holds no
blockage over it. Channels between tiles must be wider than zero and at most 10 um, which the floorplan
check (``check-floorplan``) tests on the placed layout.

.. list-table::
   :header-rows: 1

   * - instance
     - slot (column, row)
     - lower-left corner at a 126.09 um tile (um)
   * - ``g_tile[0].u_tile``
     - (2, 0)
     - (288.576, 20.160)
   * - ``g_tile[1].u_tile``
     - (1, 0)
     - (154.368, 20.160)
   * - ``g_tile[2].u_tile``
     - (2, 1)
     - (288.576, 154.368)
   * - ``g_tile[3].u_tile``
     - (0, 0)
     - (20.160, 20.160)
   * - ``g_tile[4].u_tile``
     - (1, 1)
     - (154.368, 154.368)
   * - ``g_tile[5].u_tile``
     - (0, 1)
     - (20.160, 154.368)
   * - ``g_tile[6].u_tile``
     - (1, 2)
     - (154.368, 288.576)
   * - ``g_tile[7].u_tile``
     - (0, 2)
     - (20.160, 288.576)

Every tile is placed in orientation R0. The order runs from the southeast corner to the northwest one,
so that each tile lies near its share of both buses.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - pins
     - mean spacing at a 126.09 um tile
   * - framer
     - ``fr_in_*``, ``fr_out_*``
     - west, in bus order from the south end
     - M4
     - 324
     - 1.29 um
   * - FEC
     - ``fec_out_*``, ``fec_in_*``
     - south, in bus order from the east end
     - M5
     - 324
     - 1.27 um
   * - control, ring and test
     - ``rst_n``, ``pwr_iso_req``, ``pwr_iso_ack``, ``ring_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - north edge of the west arm, from x = 0 to the notch corner
     - M5
     - 98
     - 2.82 um
   * - clock
     - ``clk``
     - south edge of the notch, about 2 um east of its inner corner
     - M5
     - 1
     -

Pins are spread evenly along their edge, 2 um clear of each end, on free tracks of their layer. M5
pins keep clear of the M5 supply straps, which would otherwise stop short of the edge rail. Within the
framer and FEC groups the valid and ready pins stand in the middle of the data pins. The floorplan
check fails a pin on the wrong edge, and a ``clk`` pin more than 10 um from the notch's inner corner.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - supply layers
   * - ``dm_tile``
     - M2 to M6
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps, M7 straps as the supply pins
   * - ``dm_cluster``
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5 straps, M8 and M9 mesh, supply pins on M9

Over each tile the cluster blocks M1 to M6, except for a strip at each tile pin as deep as the pin
plus two pitches, so only M7 wires of the top cross a tile. These blockages steer the grid and the
router only and are removed before the final DEF is written. The M8 mesh carries 1.6 um straps of
``VDD``, ``VSS`` and ``VDD_DM`` in groups whose pitch is a twelfth of the tile pitch (11.184 um at a
134.208 um pitch), placed so that every channel between tile rows holds a full ``VDD`` and ``VSS``
strap. The M9 straps are 1.6 um wide, centred every 12 um from x = 1 um for ``VDD``, 5 um for
``VSS`` and 9 um for ``VDD_DM``, and they are the cluster's supply pins. The tiles' M7 straps join the
M8 mesh. No layer is kept free for chip wiring across the cluster.

Tile pins, for reference, are on M4 at the west edge (``rx_bits_*``, ``tx_bits_*``, 44 pins), on M5
at the south edge (``tx_amp_*``, ``rx_amp_*``, 44 pins) and on M5 at the north edge (``cfg_*``,
``rst_n``, ``clk``, ``scan_*`` and ``stat_rx_overflow``, 31 pins). The tile's supply pins are its
full-height M7 straps of ``VDD`` and ``VSS``, 0.544 um wide, a pair every 10.8 um.

Bumps and feed points
---------------------

The bump table is made from the cluster's floorplan by ``make bumps-cluster``. Bumps stand on a 40 um
grid with 16 um square pads. The first column lies on the middle of the west band and the first row
on the middle of the south band (x = y = 10.08 um at a 126.09 um tile). A site is kept when its whole
pad lies inside the L. Sites are named ``B_column_row``, and each is assigned a net as follows.

.. list-table::
   :header-rows: 1

   * - site
     - net
   * - column + row even
     - ``VSS``
   * - column + row odd, centre over a tile
     - ``VDD_DM``
   * - column + row odd, elsewhere
     - ``VDD``

At a 126.09 um tile the grid has 10 columns and 11 rows, and 12 of its sites fall in the notch, which
leaves 98 sites (10 ``VDD``, 39 ``VDD_DM`` and 49 ``VSS``). Each bump feeds its net at three points on
every M9 strap of that net that lies within the pad's width and runs through its height, at the bump's
y and 6 um above and below it. These feed points are the sources of both drop analyses, sign-off's
(``signoff/dm_cluster.sources.toml``) and the project's own check.

The hand-off carries the assignment as ``dm_cluster/dm_cluster.bumps.csv``, one row a site.
``make handoff`` joins the bump table with the feed points of the same layout, and fails when a bump
has no feed point, when a feed point lies under no bump or under two, or when the two files come
from different layouts.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``site``, ``net``
     - bump name and its net
   * - ``x_um``, ``y_um``
     - bump centre, from the die's lower-left corner
   * - ``pad_llx_um`` to ``pad_ury_um``
     - the pad's box
   * - ``feed_layer``, ``feeds``
     - layer of the feed points (M9) and their number
   * - ``feed_points_um``
     - each feed point as x and y, separated by semicolons

Supplies and power sequence
---------------------------

.. list-table::
   :header-rows: 1

   * - domain
     - elements
     - supply
     - isolation
   * - ``PD_TOP``
     - the cluster top
     - ``VDD``, ``VSS``
     -
   * - ``PD_TILE_0`` to ``PD_TILE_7``
     - ``g_tile[N].u_tile``
     - ``VDD_DM``, ``VSS``
     - every output clamped to 0 in the parent on ``VDD``, enabled when ``u_power_ctrl/clamp_pass[N]``
       is low

.. list-table::
   :header-rows: 1

   * - power state
     - ``VDD``
     - ``VDD_DM``
     - ``VSS``
   * - ``shaped``
     - on, 0.7 V
     - on, 0.7 V
     - 0 V
   * - ``uniform``
     - on, 0.7 V
     - off
     - 0 V

The UPF (``upf/dm_cluster.upf``) describes these domains and states. The clamps are part of the RTL
(``g_tile[N].u_clamp``, one ``AND2x2_ASAP7_75t_R`` per tile output), so no isolation cell is to be
inserted. Both rails have the same voltage, so no level shifter is needed. The cluster holds no power
switch. ``VDD_DM`` reaches it through bumps of its own and is switched outside the chip, and it is off
in uniform 16QAM modes such as 800ZR (Orlop-DM shaping cluster specification, section Power domains).

.. list-table::
   :header-rows: 1

   * - step
     - by
     - action
   * - 1
     - software
     - drops the enable, selects the bypass path and raises the enable again
   * - 2
     - module controller
     - raises ``pwr_iso_req``
   * - 3
     - cluster
     - once the bypass path is active (or the datapath is disabled) and every skid buffer is empty, sets
       the clamps, stops the tile clock, holds the tile reset and raises ``pwr_iso_ack``
   * - 4
     - chip
     - may switch ``VDD_DM`` off
   * - 5
     - chip and module controller
     - restore ``VDD_DM``, then lower ``pwr_iso_req``
   * - 6
     - cluster
     - restarts the tile clock with its first edge at edge r + 4 and the tile reset held for 16 cycles,
       releases the reset after edge r + 19, and after 8 more cycles, at edge r + 27, opens the clamps and
       lowers ``pwr_iso_ack``. r is the first ``clk`` cycle out of reset in which the synchronized
       ``pwr_iso_req`` is low

``pwr_iso_req`` is asynchronous and enters through a synchronizer on ``clk``. The power control resets
to the isolated state (clamps set, tile clock stopped, tile reset held, ``pwr_iso_ack`` high) and
leaves it only through steps 5 and 6 once the synchronized request is low. A low ``pwr_iso_req``
therefore starts the power-up of the tiles, and the module controller must hold it high whenever
``VDD_DM`` is off or not yet stable, at a cold start too. Once raised, ``pwr_iso_req`` must stay high
until ``pwr_iso_ack`` rises, and once lowered it must stay low until ``pwr_iso_ack`` falls. Bypass
traffic runs while ``VDD_DM`` is off.

From release 1.5 a shaped-path enable that software applies while ``pwr_iso_req`` rises can no longer
reach clamped tiles: it either wins and holds the request off with ``pwr_iso_ack`` low until step 1 is done,
or waits through the power-down and rises after step 6 (the interface description's "Requests that meet"
gives the cycle). On ``rst_n`` the clamps now close at the third ``clk`` edge that samples it low, together
with ``pwr_iso_ack``, which rises there as in release 1.4, so the pin never shows the tiles isolated while
their clamps are open.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
   * - ``clk``
     - 1176 ps (850 MHz)
     - ``func``, ``shaper_off``
   * - ``clk``
     - 10 ns
     - ``scan_shift``
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - every mode

Every mode has 25 ps of setup and 8 ps of hold uncertainty on both clocks, and derates of 5% early and
late on cells and nets. The mode's case analysis is given in the Orlop-DM shaping cluster
specification, section Clocks and modes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``clk`` domain, tiles and power control included
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring node, configuration registers and status copy

Both resets are asynchronous inputs. Each domain takes its reset through a two-flop reset
synchronizer and uses it synchronously (Orlop-DM shaping cluster specification, section Resets).
``ring_rst_n`` also enters a synchronizer on ``clk``, through which the configuration's ``clk`` side
stops taking the ring's apply toggle. Both resets must be low together at power-up, and ``ring_rst_n``
must be low for 4 cycles of a running ``ring_clk``. The
constraints bound ``rst_n``, ``pwr_iso_req`` and ``ring_rst_n`` to one ``clk`` period (1176 ps) from
the pin to their first synchronizer stage, with no hold check. The chip's path to these pins needs no
timing, and only the minimum low time must hold at the pin.

Port budgets
------------

A budget is the part of the period that is spent outside the cluster. It is counted from the clock
edge at the mean arrival of the cluster's own registers, at every corner. An input with a budget of
420 ps arrives at its pin 420 ps after that edge, and the cluster has the rest of the period, less
the setup uncertainty, from the pin to its register. An output with a budget of 600 ps must be at
its pin 600 ps before the next edge, which leaves those 600 ps to the path outside. The minimum
delay is 0 ps throughout, so hold is checked as if the path outside had no delay. For these budgets
to hold in the chip, the registers on the far side must be clocked at the cluster's mean register
arrival, which no run of the project writes as a figure.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ps)
     - load
   * - ``fr_in_data``, ``fr_in_valid``, ``fr_out_ready``
     - ``clk``
     - 420 in
     -
   * - ``fr_out_data``, ``fr_out_valid``, ``fr_in_ready``
     - ``clk``
     - 420 out
     - 10 fF
   * - ``fec_in_data``, ``fec_in_valid``, ``fec_out_ready``
     - ``clk``
     - 600 in
     -
   * - ``fec_out_data``, ``fec_out_valid``, ``fec_in_ready``
     - ``clk``
     - 600 out
     - 20 fF
   * - ``pwr_iso_ack``
     - ``clk``
     - 420 out
     - 10 fF
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 4000 in
     -
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 4000 out
     - 10 fF
   * - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``clk``
     - 4000 in ``scan_shift``, 100 in the other modes
     - 10 fF
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``ring_clk``
     - 4000 in ``scan_shift``, 100 in the other modes
     - 10 fF

Every input is driven by a ``BUFx4_ASAP7_75t_R``. The FEC budget is the larger because that
neighbour sits across the notch. The scan ports carry nothing in ``func`` and ``shaper_off``, and the
small budget there only keeps their paths timed. Inside the cluster, the tile's ports have 600 ps
from the tile's own mean clock arrival for their inputs and 600 ps before it for their outputs.

The constraint files take the mean arrival from ``at_mean_arrival``, a procedure that they source
from the sign-off installation (``/opt/signoff/sdc.tcl``). It is not part of the hand-off, so a
timing tool without it must count each port delay from the mean arrival of the cluster's registers at
that corner.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - content
   * - 0 to 31
     - ``clk``
     - chain 4 t + c is chain c of tile t: 2,399 flops, and 2,400 for c = 2 from release 1.4
   * - 32 to 35
     - ``clk``
     - the top's ``clk`` flops
   * - 36
     - ``ring_clk``
     - the top's ``ring_clk`` flops

``scan_en`` is static. It is held at 0 in ``func`` and ``shaper_off`` and at 1 in ``scan_shift``, where
every chain shifts at 100 MHz. The layout leaves ``scan_en`` free, so that it gets a buffer tree and the
shift paths get hold repair. The tiles' chains are stitched by location after global placement. From
release 1.2 the top's chains are stitched again once the clock tree is built, ordered by clock-tree leaf
and then by place, so their flop order differs from release 1.1's while their number, ports, clocks and
lengths (within one flop per clock) stay; the hand-off's chain reports give the new order. Tile chains
are never joined to top chains (Orlop-DM shaping cluster specification, sections Test and Top clock tree
and scan order).

Each tile's ``scan_out[3:0]`` reaches the cluster's ``scan_out`` through the tile's clamp. While
``scan_en`` is high the clamps pass and the tile clocks run, whatever the power control holds, so a
tile chain shifts only with ``VDD_DM`` on. With the clamps set and ``scan_en`` low, as in
``shaper_off``, those outputs stay at 0. The hand-off carries the chain reports of both levels, with
the flop count, the first and last flop and the polarity of every chain, and the flop order of each
chain (``scan_chains.txt`` and ``scan_chains.order``), and the table of all 37 chains with their flop
counts and inverting stages (``dm_cluster.scan_table.txt``). From release 1.4 tile chain 2 holds the
forced-word flop, 2,400 flops and 2,401 inverting stages, so it and cluster chain 4 t + 2 of every tile
invert from ``scan_in`` to ``scan_out``; the other chains have an even number of inverting stages.

Tile abstract and timing views
------------------------------

The tile's LEF abstract and its Liberty views at SS, TT and FF are written from the tile after its
clock tree, with wires estimated from placement, one corner a session. They are written from the
functional constraints without port drivers, since a driver on ``clk`` would add to every arc, and
with ``scan_en`` free so that the scan ports keep their arcs. The port budgets therefore follow the
built tree.

Synthesis and placement of the cluster use the SS view, and its clock tree, routing and final stage
use the SS and FF views. Sign-off times the cluster with the three views in place of the tiles. The
views come from the placed tile, so the project's flat timing check (``check-flat-timing``) also
times the routed cluster with the routed tile netlist in all eight slots and the tile's SPEF under
each instance. The abstract holds no obstruction for the tile's own M2 to M6 wiring, which is why the
cluster blocks those layers over each tile. The chip does not need the tile views to place the
cluster, and they are handed off for timing the cluster hierarchically.

Parasitics
~~~~~~~~~~

The finish stage of each level writes one SPEF, extracted with the kit's only set of extraction
rules, and sign-off also uses one set for every corner on this kit. The hand-off therefore gives each
level one SPEF for all three library corners, and the manifest lists that SPEF under ``SS/TT/FF``.
The rule is one SPEF per level for each RC corner that the kit provides, each listed with the library
corners that it serves. The cluster's SPEF covers the top's nets, with the tiles as instances. For
flat timing the tile's SPEF is read under each instance path (``g_tile[N].u_tile``).

Hand-off folder
---------------

``make handoff`` builds every listed file from the final databases and writes the folder
``build/handoff_eco3`` for release 1.5: release 1.4's tile of both ECOs with its GDS, netlist, SPEF, LEF,
timing views and chain report, the cluster's GDS with that tile in it, the top's netlist and SPEF of release
1.5's ECO, and the top's bumps and scan reports, which are release 1.2's, since the ECO adds no flop and moves
no pin. The tile's LEF and timing views are written as release 1.2's were, from its tile with the clock tree
and both ECOs' changes, and its timing arcs are release 1.3's within 0.5 ps. ``make signoff-eco2`` writes
release 1.4's folder, ``build/handoff_eco2``, ``make signoff-eco1`` release 1.3's, ``build/handoff_eco1``,
and ``make signoff-base`` release 1.2's, ``build/handoff``. It fails when a file that belongs
there is missing, and when a drop map is older
than the layout that it shows. The drop check itself is not started, because it runs in every sign-off
and takes minutes, so ``make check-ir`` must have run on the final layouts first. ``make signoff``
ends with the hand-off for that reason. A constraint or UPF file in the repository that the list
leaves out also fails the target.

.. list-table::
   :header-rows: 1

   * - path
     - content
   * - ``dm_tile/dm_tile.gds``, ``dm_tile.v``, ``dm_tile.spef``
     - the routed tile: layout, netlist and parasitics
   * - ``dm_tile/dm_tile.lef``, ``dm_tile_SS.lib``, ``dm_tile_TT.lib``, ``dm_tile_FF.lib``
     - the tile's abstract and timing views
   * - ``dm_tile/dm_tile.scan_chains.txt``, ``.order``
     - the tile's four chains
   * - ``dm_cluster/dm_cluster.gds``, ``dm_cluster.v``, ``dm_cluster.spef``
     - the routed cluster, its netlist with the tiles as instances, and the top's parasitics
   * - ``dm_cluster/dm_cluster.bumps.csv``
     - the bump assignment with its feed points
   * - ``dm_cluster/dm_cluster.scan_chains.txt``, ``.order``
     - the top's five chains
   * - ``dm_cluster/dm_cluster.scan_table.txt``
     - all 37 chains of the cluster with their flops and inverting stages, generated from both chain reports
   * - ``constraints/``
     - the SDC of every mode of both levels and the port budgets that they source
   * - ``upf/dm_cluster.upf``
     - the power intent
   * - ``ir/``
     - the drop maps and figures of both levels, and a table of the worst regions of each map
   * - ``runs/``
     - the run records, with the run table and the sign-off verdicts
   * - ``logs/``
     - the build log of every run that made a file of the folder
   * - ``manifest.csv``
     - every file with its SHA-256, size, corners, state, make target, log and source
   * - ``SHA256SUMS``
     - the sums of every file, manifest included, for ``sha256sum -c``

The manifest begins with the commit (``git rev-parse HEAD``) and says whether the work tree was clean.
A dirty tree is listed path by path. Each row's state is ``built`` for a file made by a run, and
``committed``, ``modified`` or ``untracked`` for a file taken from the repository. Nothing of the
folder is committed.

Static IR drop
--------------

The static drop of every rail must stay within 3% of the supply at 1.25 times the power of the peak
workload, of which 2.5% is the cluster's share and 0.5% the tile's (Design review, row R8). A rail that
reaches the tiles counts the tile's own drop on top of the cluster's. The analysis runs at FF, whose
current is the highest of the three corners, on the activity of a window of at least 1024 cycles in
which both FEC ports move a word every cycle.

Each map shows one rail of one level on the lowest layer of the rail's own wires, in bins of a hundredth
of the die's longer side. The table beside each map divides the die into ten by ten regions and lists
the 20 regions with the highest bin, with their worst and mean drop and the place of their worst bin. A
bin's figure is the mean drop over the bin, so the worst bin of a map, and the worst drop of its table,
mostly read a little below the worst point that the IR check reports for the same rail (run release-1:
cluster ``VDD_DM`` 15.9 mV against 16.1 mV and ``VSS`` 14.2 mV against 14.9 mV). The analysis prints
its worst point to three significant digits, so a bin can also read up to half of the last digit above
it (run release-1.1: cluster ``VDD`` 16.245 mV against 16.2 mV). The limit is judged on the worst
point. The table is made only when the map's worst bin lies between 90% of the analysis's own worst drop
for that rail and that drop plus that half digit, which ties the two to one run. The figures of a hand-off are
those of its ``ir/`` folder, and ``ir/dm_cluster.ir_drop.txt`` gives every rail against its shares and
the limit.

In release-1 the drop at 1.25 times power was 2.43% on ``VDD``, 2.57% on ``VDD_DM`` (2.09% in
the cluster and 0.48% in the tile) and 2.43% on ``VSS`` (1.94% and 0.50%), against 3%. ``VDD`` has only
10 of the 98 bumps, on the west column and the south row, because the 40 um grid puts the other sites
over the tiles; its worst drop lies in the channels between the tiles, far from those bumps.

Via yield
---------

Every signal via of both levels is a single cut, and every supply via has several. "Simultaneous
Redundant Via Insertion and Line End Extension for Yield Optimization" (section Introduction) names a
second cut beside each single via, and the extension of line ends around vias, as the ways to cut via
defects after routing. Redundant vias are not used here, for two reasons. The router has no
step that adds redundant vias, and given a two-cut via through a non-default rule it still routed every
net with single cuts. The kit's signal layers also allow no such via: their width tables go from 18 nm
straight to 90 nm (M2, M3) or 120 nm (M4, M5) and the shapes must be rectangles on the preferred
direction, so metal that covers two cuts side by side breaks the width rule, as a hand-drawn two-cut V2
showed in the router's own rule check. Line-end extension was not examined.

The counts below are from ``make vias-tile`` and ``make vias-cluster`` on the databases after the ECO
stage (run vias-1). The cluster's figures cover the top's own wiring, since its tiles are abstracts.

.. list-table::
   :header-rows: 1

   * - cut layer
     - tile signal vias
     - top signal vias
   * - V1
     - 276,517
     - 149,854
   * - V2
     - 297,362
     - 209,751
   * - V3
     - 70,750
     - 80,140
   * - V4
     - 11,544
     - 36,333
   * - V5
     - 2,391
     - 17,882
   * - V6
     - 0
     - 12,311
   * - total
     - 658,564
     - 506,271
   * - single-cut share
     - 100%
     - 100%

With the tiles included, the cluster holds about 5.8 million single-cut signal vias (eight tiles and the
top). No via yield figure is claimed, because the kit gives no via failure rate.

Not checked at this level
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the UPF against the netlist
     - sign-off takes every supply as on and reads no UPF, and no check of the project reads it. The
       clamps are checked instead, on every tile output by ``check-clamps`` and with unpowered tiles by
       ``sim-isolation``.
   * - behaviour, leakage and inrush with ``VDD_DM`` off or ramping
     - the cluster holds no power switch, so the ramp of ``VDD_DM`` is the chip's. Only the clamps'
       outputs are simulated with the tiles unpowered.
   * - the tile's Liberty against its routed layout
     - sign-off does not judge it. The flat timing check times the routed tile in its slots.
   * - port budgets against the chip's neighbours
     - the budgets are the specification's, and the chip's clock tree and neighbours are not part of
       this design.
   * - dynamic drop and current density
     - only static drop is analysed. Sign-off writes the current of every segment without a limit.
   * - antenna rules
     - the kit has none, so sign-off's antenna check had nothing to judge (tile-signoff-2,
       cluster-route-2).
   * - metal density and fill
     - the finish stages place filler cells only, and no metal fill is inserted.
   * - crosstalk
     - the SPEF of each level holds capacitance to ground only, and no noise or crosstalk delay
       analysis is run.
   * - scan capture and test coverage
     - only shift is simulated (``sim-scan``, every chain), and no test patterns are generated.
   * - the notch and the die's surroundings
     - what the chip places in the notch and beside the edges is outside this layout.
   * - the cluster's mean clock arrival at each corner
     - the port budgets count from it, but no run writes it as a figure. It must be measured on the
       cluster's netlist and SPEF.
   * - an abstract and timing view of the cluster itself
     - none is written. The chip receives the cluster's GDS, netlist and SPEF, with the tile views
       for hierarchical timing.
