Orlop-DM shaping cluster specification
======================================

Orlop-DM is the switchable shaping domain of an 800G coherent DSP. It performs probabilistic
amplitude shaping for PCS-64QAM with arithmetic distribution matching. The cluster ``dm_cluster``
contains eight identical tiles ``dm_tile`` and the cluster top. A tile holds ``LANES`` transmit lanes
and ``LANES`` receive lanes (``LANES`` = 10), and every bus carries two bits per lane, so the framer and
FEC buses are 16 ``LANES`` bits wide (160 bits, 80 amplitudes). The design is implemented in ASAP7
at 850 MHz.

A transmit lane runs an arithmetic decoder, the matcher, which turns a block of k information bits
into n amplitudes of {1, 3, 5, 7}, coded 0 to 3. A receive lane runs the matching arithmetic encoder,
the dematcher, which returns the k bits. Both directions move one amplitude per lane per cycle.

Interfaces are described register by register and port by port in the Orlop-DM interface
specification. This document defines the function that those ports carry.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 10
     - lanes per tile and direction
   * - W
     - 16
     - width of the range R, the offset V and the low L
   * - T
     - 6
     - split-point table index bits
   * - ``TX_DEPTH``
     - 104
     - transmit bit buffer, bits per stream
   * - ``RX_DEPTH``
     - 176
     - receive bit buffer, bits per stream
   * - ``STALL_LIMIT``
     - 64
     - cycles of a stopped cluster before a miss is declared
   * - supported (k, n)
     - 16 ≤ k ≤ 255, k ≤ 2n − 1, n ≤ 128
     - information bits and amplitudes per block (so n ≥ 9)

Target distribution and split-point table
-----------------------------------------

The target distribution over the amplitude codes 0 to 3 (amplitudes 1, 3, 5 and 7) is

.. list-table::
   :header-rows: 1

   * - code
     - amplitude
     - probability
     - cumulative threshold C (of 65536)
   * - 0
     - 1
     - 0.40
     - C1 = 26214
   * - 1
     - 3
     - 0.32
     - C2 = 47186
   * - 2
     - 5
     - 0.19
     - C3 = 59638
   * - 3
     - 7
     - 0.09
     -

It is close to a Maxwell-Boltzmann distribution over {1, 3, 5, 7} and has an entropy of 1.823 bits
per amplitude, so k is near 1.8 n for shaped operation.

R is kept normalized, 2^15 ≤ R < 2^16. The table is indexed by the T = 6 bits below the leading one,
i = R[14:9]. For entry i the bucket midpoint is Rmid = 32768 + 512 i + 256 and

    s_j(i) = floor(C_j × Rmid / 65536),  j = 1, 2, 3.

Entry 0 is (13209, 23777, 30051) and entry 63 is (26111, 47001, 59405). In every entry
s1 < s2 < s3 < 32768 + 512 i, so the last sub-range R − s3 is at least 2717. Every sub-range width w
therefore lies in [2^11, 2^15), and the normalizing shift c = 15 − msb(w) is 1, 2, 3 or 4.

Matcher
-------

A stream holds V, R, the count m of bit positions read in the current block, and a flush flag.
Bit positions of a block are numbered 1 to k. A read of position p > k returns 0 and takes nothing
from the bit buffer, so the matcher takes exactly k bits from its buffer per block.

Block start:

    V = {0, positions 1 to 15},  R = 0x8000,  m = 15,  flush = 0

Flush rule: before step t of the block (t = 0 to n − 1, J = n − t steps left), a stream that is not
yet flushing starts flushing when min(m, k) + 2 J ≤ k + 17, that is when m + 2 J ≤ k + 17 or J ≤ 8.
Once set, flush stays set to the end of the block.

Normal step:

1. i = R[14:9], (s1, s2, s3) = table(i), s0 = 0, s4 = R.
2. a = number of j in {1, 2, 3} with V ≥ s_j (the amplitude code).
3. w = s_(a+1) − s_a, c = 15 − msb(w).
4. V = ((V − s_a) << c) | (positions m + 1 to m + c), R = w << c, m = m + c.

Flush step:

1. a = V[15:14].
2. V = (V[13:0] << 2) | (positions m + 1 and m + 2), m = m + 2.

The invariant V < R holds after every normal step, because V − s_a < w. A flush digit is two bits of
V, so the flush transmits V exactly.

Why every block is decodable: the flush digits carry V (16 bits) and the 2 J − 16 positions read
after it, so the amplitudes fix every position up to M − 16, where M is the number of positions read
by the end of the block. The flush always has J ≥ 8 steps, so V is sent whole. A normal step reads
c ≥ 1 positions, so D = m + 2 J − k − 17 falls by at most one a step (it rises when c is 3 or 4).
At block start D = 2n − k − 2 ≥ −1. A flush that starts on the first condition therefore starts at
D = 0 or −1, and M = k + 16 or k + 17. A flush that starts at J = 8 has D > 0, so M > k + 17. In
both cases M − 16 ≥ k, all k information positions are determined by the amplitudes, and two
different blocks of k bits always give different amplitude sequences. The reference model checks
this exhaustively for small n.

Dematcher
---------

A stream holds L, R, m, the flush flag and the carry-resolver state. The flush rule is the
matcher's, applied to the dematcher's own m, so it gives the same decisions for the same amplitude
sequence.

Block start:

    L = 0,  R = 0x8000,  m = 15,  flush = 0

Normal step with received code a: table lookup and w, c as for the matcher, then

    sum = L + s_a (17 bits), carry = sum[16], shifted-out bits = sum[15:16 − c] (most significant
    first), L = (sum << c) mod 2^16, R = w << c, m = m + c.

Flush step: sum = L + (a << 14), carry = sum[16], shifted-out bits = sum[15:14],
L = (sum << 2) mod 2^16, m = m + 2.

The shifted-out bits carry positions 0, 1, 2 and on, in order. Position 0 is the integer bit of
the code, which is 0 for every amplitude sequence that a matcher can produce. Positions 1 to k are
the block's information bits. Since M − 16 ≥ k, every position from 1 to k is shifted out before
the block ends, for any amplitude sequence.

Carry resolver and exact k
~~~~~~~~~~~~~~~~~~~~~~~~~~

A carry adds one at the last shifted-out position and runs up through the ones before it. The
resolver keeps the block's shifted-out bits of positions 1 to k as a list that is split into a
settled part S and an unsettled part U, and a held state: none, zero-outside (a held 0 at position 0
or beyond k, not stored) or zero-inside (the first bit of U, a held 0 followed by ones).

A step first applies its carry, then takes its shifted-out bits in order.

.. list-table::
   :header-rows: 1

   * - event
     - held state
     - action
   * - carry
     - zero-inside
     - U becomes 1 followed by zeros, S = S + U, U empty, held none
   * - carry
     - zero-outside at position 0
     - U (all ones) becomes zeros, S = S + U, U empty, held none, overflow event
   * - carry
     - zero-outside beyond k
     - U is empty, held none
   * - carry
     - none
     - carry discarded, overflow event
   * - bit b at position 0
     - any
     - held zero-outside if b = 0, else held none and overflow event
   * - bit 0 at position 1 to k
     - any
     - S = S + U, U = [0], held zero-inside
   * - bit 1 at position 1 to k
     - none
     - S = S + [1]
   * - bit 1 at position 1 to k
     - otherwise
     - U = U + [1]
   * - bit 0 beyond k
     - any
     - S = S + U, U empty, held zero-outside
   * - bit 1 beyond k
     - any
     - nothing
   * - end of block
     - any
     - S = S + U, U empty, held none

Every position from 1 to k enters the list exactly once and positions beyond k never do, so every
block writes exactly k bits, whatever amplitudes arrive. A carry that would leave the block is
discarded and counted. For every sequence that a matcher produces the overflow event never
happens, and S equals the matcher's k information bits. An amplitude corrupted after the FEC
decoder changes the bits of its own block only.

The bit buffer of a receive stream holds S followed by U. Only S can be read, and a carry turns U
into settled bits in one cycle. A run is not bounded by the buffer: a block's unsettled run can hold up
to k bits, and on a stream that stores more than ``RX_DEPTH`` − 4 bits the steps stop for room, as on
any full buffer, until words or a force (section Misses) take bits out. The depths are sized so that this
happens less often than the miss target allows.

Lanes, streams and words
------------------------

Every lane works on two interleaved block streams, A (s = 0) and B (s = 1). Stream A carries the
lane's even blocks and stream B its odd blocks. The two streams alternate through one two-stage
datapath, so a lane completes one step per cycle.

Bit 2 l + s of every accepted (whitened) framer word belongs to lane l, stream s, where
l = ``LANES`` t + j for lane j of tile t, so l runs from 0 to 8 ``LANES`` − 1. Tile t takes bits
[2 ``LANES`` (t + 1) − 1 : 2 ``LANES`` t] of the word as its tile word of 2 ``LANES`` bits. The
stream's bits are taken in word order, k per block. The recovered bits leave in the same positions.

Amplitude l of FEC word f, at bits [2 l + 1 : 2 l], belongs to lane l. Word f carries stream
s = f mod 2, step (f div 2) mod n of that stream's block (f div 2) div n. On both sides blocks and the
stream phase start with the first transfer after the datapath enable rises. The FEC framing
guarantees that both ends of a link start on the same block.

Each stream takes k bits per n amplitudes, while every framer word gives each stream one bit. The
framer side therefore runs at k / 2n words per cycle when the FEC side runs at one word per cycle.

Whitening
---------

The top XORs every accepted framer word with a whitening word and XORs every recovered word with the
same sequence, so that the matcher sees uniform bits for any payload.

The whitening bit sequence x[i] follows x[i] = x[i − 489] XOR x[i − 521] (the trinomial
x^521 + x^32 + 1). Its start state x[−521] to x[−1] is the first 521 output bits of the PRBS31
generator (x^31 + x^28 + 1) started from all ones, x[−521] first. The generator's output is its
new feedback bit, so the 31 ones of the start state are not part of the output. Whitening word w has
16 ``LANES`` bits, bit j of the word being x[16 ``LANES`` w + j]. Both taps reach back further than one
word (489 bits against 160), so a word is the XOR of two earlier words' bits and the generator needs
no feedback inside a word.

The sequence restarts at word 0 at every block boundary, which is every k accepted framer words on
transmit and every k recovered words on receive, counted from the enable. A receiver that joins a
running link on a block boundary is then also aligned in whitening, without any further signalling.

Bit buffers and flow control
----------------------------

A stream consumes a data-dependent number of bits per step, so each transmit stream has a bit
buffer of ``TX_DEPTH`` bits ahead of the matcher, and each receive stream one of ``RX_DEPTH`` bits
behind the resolver.

The lanes of one tile and direction advance together. A transmit step is taken only when every
stepping stream holds the bits it may need: four for a normal or flush step, and 15 at the last step
of a block, which loads the next block's first 15 positions. A receive step is taken only when every
stepping stream has room for four more bits. A tile accepts a tile word of framer bits (2 ``LANES``
bits) only when every one of its transmit streams has room for one more bit. A receive output word of
2 ``LANES`` bits is formed when every receive stream has a settled bit. The tiles run independently,
and the top's skid buffers absorb the skew between them.

Depths
~~~~~~

The buffers must cover the spread between the fastest and the slowest of the 16 ``LANES`` streams
(160) within a block, and on receive also the longest unsettled run, with fewer than one miss in
10^17 lane blocks. ``TX_DEPTH`` = 104 and ``RX_DEPTH`` = 176 meet this target at every supported
(k, n), as derived in Sizes and margins, the buffer sizing document, section Depths.

The receive buffer is written in groups of eight bits, so ``RX_DEPTH`` must be a multiple of eight.
Elaboration stops on any other value, because the places above the last whole group would be
written by no group.

Misses
~~~~~~

A miss shows as a cluster that has stopped while its inputs offer work. The top counts, for each
direction, the cycles in which the datapath is enabled on the shaped path and

* transmit: ``fr_in_valid`` is high, no framer word is accepted and ``fec_out_valid`` is low;
* receive: ``fec_in_valid`` is high, no FEC word is accepted and ``fr_out_valid`` is low.

Any transfer on either port of that direction clears the count, and the count clears while the
datapath is not enabled on the shaped path. When it reaches ``STALL_LIMIT`` the top counts a miss in
status, clears the count and sends the tiles a force pulse for that direction. Ordinary back-pressure
never counts, since an output word that waits for ready holds its valid high. A receiver that waits for
valid before raising ready is also covered, since the count does not read the output ready.

On a transmit force pulse each tile takes its next step even where a stream lacks bits. Such a
stream reads 0 for every bit it lacks and its fill goes negative. It then drops as many arriving
bits as it owes before it stores any.

On a receive force pulse each receive stream whose buffer holds no settled bit first releases its
unsettled run as if no carry came (held none), and the tile then sends one output word. A stream
that still has no settled bit puts a 0 into that word and owes one bit. It drops as many of its own
bits as it owes, in position order, before it stores any. Within the tile the release and the word
follow the pulse at the exact cycles that section Receive force in the tile gives. The release
follows within three cycles of the pulse's arrival in the tile at every k and n and at any input
rate. Receive steps yield to the pending force until the release, and for one or two more cycles
only where the forced word has to wait for output room.

The pulse reaches every tile, and each tile applies it at its own next output word. A tile that
runs ahead of ``fr_out`` has by then passed a few more words into its collect buffer, which holds
four, so which of its streams hold no settled bit, and are released, depends on how far it has run
ahead. A stream that runs dry only in a tile that is ahead is released in that case and not
otherwise.

Every block still takes and returns exactly k bits, so word alignment and whitening stay in step,
and only the blocks whose bits were replaced are in error.

Receive timing in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle c of a tile runs from its rising clock edge c to edge c + 1. A port transfers a word in cycle
c when valid and ready are both high in that cycle. The tile decides in each cycle, from its
registers, what its receive part does in the next cycle, and it does so exactly as follows.

* Input register. ``rx_amp`` ends in a register of two places, and ``rx_amp_ready`` is high while
  the second place is empty. A word transferred in cycle a can be taken by the first stage in cycle
  a + 1 at the earliest, and words are taken in order.
* Two stages. A step takes the amplitude word in its first stage (table read and adders) in one
  cycle and in its second stage (normalization and the carry resolver) in a later cycle, the next one
  at the earliest. The second stage holds one word. The first stage takes a word in cycle c + 1 when
  the input register will hold one in c + 1 and the second stage either is empty in c + 1 or steps in
  c + 1. Words alternate between streams A and B as in section Lanes, streams and words.
* Room. The second stage steps in cycle c + 1 only when every lane's stream of that step has room
  for four more bits in cycle c: at most ``RX_DEPTH`` − 4 bits stored, settled or not, and only while
  no force waits for its release (section Receive force in the tile).
* Counts. A step in cycle c counts its bits as stored and settled from cycle c + 1 on. A word that
  enters the output register in cycle c takes one bit of every stream, counted from c + 1.
* Output words. The output port ``rx_bits`` ends in a register of two places. In cycle c the tile
  decides that a word enters it in cycle c + 1 when the register has room (its port place is empty
  or transfers in c, or its second place is empty and no word enters in c) and every stream holds a
  settled bit that no earlier word takes: one in cycle c, or two if a word enters in cycle c. A word
  that enters in cycle c + 1 is offered on ``rx_bits`` from cycle c + 2 when the port place is free
  then, and otherwise behind the word that the port offers.

With the input offered in every cycle and every stream far from full, each word transferred in
cycle a therefore steps in its second stage in cycle a + 2.

Receive force in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rx_force`` is taken into a register at the tile's port. Let p be the cycle in which that
register holds the pulse, which is the cycle after the one in which ``cfg_rx_force`` is high. The
outcome, counted from p, is exact.

#. Words already decided. Every word decided in cycle p or before (entering the output register in
   cycle p + 1 or before) leaves first, unchanged and not forced, in order. A word offered on
   ``rx_bits`` keeps its value until it is transferred. No other word is decided before the forced
   word.
#. The release. The release is applied in cycle r = p + 2 if no second stage ran in cycle p + 1, and
   in r = p + 3 if one did, because that step's carry may still be writing its appended bits in
   p + 2. It does not wait for output room. Every second stage that ran in cycle p + 1 or before
   comes before the release, no second stage runs from cycle p + 2 to cycle r, and steps resume from
   cycle r + 1. The release therefore follows the steps of exactly the amplitude words whose second
   stage ran by cycle p + 1. With the input offered in every cycle and no step waiting for room,
   these are the words transferred on ``rx_amp`` up to and including cycle p − 1.
#. What the release acts on. In cycle r, each stream that holds no settled bit beyond those taken by
   the words decided in cycle p or before releases its unsettled run as if no carry came: U joins S
   and the held state becomes none. The counts are those of cycle r, after every step
   up to cycle p + 1 has written its bits.
#. The forced word. It is the next word decided from cycle r − 1 on: in cycle r − 1 if the output
   register has room then, so that it enters in cycle r with the release, and otherwise in the first
   cycle c ≥ r in which the output register has room and no second stage runs. No second stage runs in
   the cycle after a cycle in which the forced word waits and the output register has room, so once
   room has come the word is decided in the same or the next cycle while the room lasts. Each stream
   puts into the forced word the first bit that it stores and that no earlier word took, settled or
   not, or 0 if it stores none. After the release a stream's first stored bit is
   settled unless the stream stored no bit at the release and a run has started in it since, in
   which case the word takes that run's first bit as it stands, and the bit stays as sent whatever
   carry comes later. A stream that stores no bit owes one and drops its next own bit. The forced word
   is not decided in the cycle after a second stage, whose carry may still be writing the bits that
   the word reads.
#. Second pulses. A pulse registered in any cycle from p to the cycle in which the forced word is
   decided joins this force: one release and one word in all. A pulse registered later starts a new
   force.
#. Enable and reset. A fall of the datapath enable, or a tile reset, clears a pending release and a
   pending forced word together with the rest of the receive state; no forced word follows.

So the release comes two or three cycles after p, at every k and n and at any input rate. The steps
yield to the force for one or two cycles up to the release, and, only where the forced word has to
wait for output room, for one or two more cycles once the room comes. The cluster's force follows
``STALL_LIMIT`` cycles in which no FEC word was accepted, so no tile runs a second stage in p + 1 and
every tile releases at r = p + 2, with the forced word when its output register has room (section
Release 1.3: receive force order). Release 1.2's tile applied the release only when no step ran in the cycle before and output
room was free, but decided the forced word without it, so a pulse that met a step could send words
with zeros before the release, one in every cycle with output room until the release came. Release
1.3 corrects this as a functional change of the tile (section Release 1.3: receive force order).

Datapath enable
---------------

k, n, the path select (shaped or bypass) and the bypass format take effect only when the datapath
enable rises. An apply that arrives while the datapath is enabled changes the registers but waits
for the next rise to take effect.

Dropping the enable aborts every block, stops offering inputs to the tiles, accepts and discards
their outputs, and clears the 32 skid buffers and the queues of the two input ports. An output port
register that holds a word keeps offering it until it is accepted, because valid/ready forbids
withdrawing valid. Only the word offered at the pin in the second cycle with the effective enable low
stays, and the words queued behind it are dropped. The effective enable rises only when the configured
enable is high, both output port registers are empty and, on the shaped path, the tiles are powered up
with their clamps open.
The status register shows the wait. On the bypass path the enable does not wait for the tiles, so
bypass traffic runs while ``VDD_DM`` is off. Raising the enable clears
the skid buffers again and restarts the block phase and the whitening. Software drops the enable
before it changes k, n or the path.

Bypass
------

The bypass path carries uniform QAM with no shaping and no whitening. The bypass moves one FEC word
per cycle each way.

.. list-table::
   :header-rows: 1

   * - format
     - transmit
     - receive
   * - 64QAM (format 1)
     - one FEC word per framer word, amplitude l = bits [2 l + 1 : 2 l]
     - one framer word per FEC word, the same mapping
   * - 16QAM (format 0)
     - two FEC words per framer word, the first with amplitude l = {0, bit l}, the second with
       amplitude l = {0, bit 8 ``LANES`` + l}
     - two FEC words per framer word, bit l from the first word's amplitude l and bit
       8 ``LANES`` + l from the second's, taking each amplitude's low bit

Configuration and status
------------------------

The configuration registers live on ``ring_clk`` at the top. Software writes staged values and then
writes APPLY, which copies them into the held registers and toggles the apply flag. The held
registers change only on APPLY and on ``ring_rst_n``. The ``clk`` side loads the held values when
the synchronized toggle changes. An apply with an unsupported (k, n) pair is refused as a whole on the
ring side: the held registers and the toggle stay as they are, the previous configuration stays in
force, and the refused flag is set in status until the next accepted apply. Because the held
registers only ever hold an accepted configuration, the reload after ``rst_n`` restores the last
accepted one.

Status (the ``clk`` copy of the configuration, the enable state, the power state and the event
counters) returns to the ring side as held data with its own toggle handshake, and ring reads
return that copy.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - resets the ``clk`` domain, tiles included. Counters clear, the datapath is disabled, and the
       power control enters the isolated state
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - resets the ring domain: ring node, staged and held registers, and the status copy

Both resets are asynchronous inputs. Each domain takes it through a two-flop reset synchronizer and
uses it synchronously. No port accepts a transfer while the logic behind it is in reset.

From the first cycle of ``rst_n`` the ``clk`` side asks the ring side, through a synchronizer, for a
reload, and the request stands until the ``clk`` side has loaded. The ring side answers with an apply
toggle in every ``ring_clk`` cycle in which it sees the request, and holds its data stable. The ``clk``
side ignores a toggle that arrives during ``rst_n`` and loads the held configuration at the first one
after it, so the reload completes after every ``rst_n``, whatever its length and however closely pulses
follow each other, at most four ``ring_clk`` cycles after the last one ends. Further toggles load the
same values again. The datapath stays disabled until that load completes. A reset of ``rst_n`` alone
therefore restores the configuration that was last applied.

The ``clk`` side takes ``ring_rst_n`` from the pin through a synchronizer of its own, and ignores the
toggle from the second ``clk`` edge after ``ring_rst_n`` falls to the second edge after it rises. It
keeps its configuration meanwhile, and the datapath keeps running. By the time it listens again the
ring domain has been in reset for the pin's minimum low time, so it never loads held values that the
ring reset has not reached. ``ring_rst_n`` must therefore be low for its 4 ``ring_clk`` cycles while
``ring_clk`` runs, and both resets must be low together at power-up. While it ignores the toggle the
``clk`` side takes the toggle's level as its reference, so the reset toggle level is not taken as an
apply. Reads then return the
``clk`` copy, which is the configuration in force.

Power domains
-------------

The tiles sit on ``VDD_DM`` and the top on always-on ``VDD``, with a common ``VSS``. ``VDD_DM`` is
turned off in uniform 16QAM modes such as 800ZR.

Power-down: software drops the enable, selects bypass and raises the enable again, then the module
controller raises ``pwr_iso_req``. ``dm_power_ctrl`` waits until the active path is bypass (or the
datapath is disabled) and all skid buffers are empty, then sets the clamp-enable register, stops the
tile clock, holds the tile reset, and raises ``pwr_iso_ack``. ``VDD_DM`` may then be switched off.
The effective enable rises on the shaped path only while the power control runs with its synchronized
request low and the clamps are seen open, and the power control commits to a power-down only while the
shaped path is disabled, so a shaped rise and a power-down never overlap. The outcome of each cycle in
which they can meet is given under "Requests that meet" in the interface description.

Power-up: the module controller restores ``VDD_DM`` and lowers ``pwr_iso_req``. Let r be the first
``clk`` cycle out of reset in which the power control's synchronized ``pwr_iso_req`` is low. The tile
clock restarts with its first edge at edge r + 4, the tile reset is held for 16 cycles and released
after edge r + 19, and after 8 more cycles, at edge r + 27, the clamps open and ``pwr_iso_ack`` falls.

The power control resets to the isolated state: clamps on, tile clock stopped, tile reset held and
``pwr_iso_ack`` high. It leaves that state only through the power-up sequence, once the synchronized
``pwr_iso_req`` is low. A cold start therefore runs the power-up sequence, and ``rst_n`` while
``VDD_DM`` is off keeps the tiles isolated. On ``rst_n`` the order is the power-down's: at the third edge
that samples ``rst_n`` low the clamps close, ``pwr_iso_ack`` rises and the tile enables clear, and each
tile's clock stops after the fifth.

Every tile output reaches ``VDD`` logic through a ``dm_iso_clamp`` that forces it to 0 while the
clamp enable is set. ``scan_en`` holds the clamps transparent. Configuration stays at the top, so
nothing is reloaded when the tiles power up.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 850 MHz, 100 MHz in scan shift
     - datapath, tiles and power control
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - ring node and configuration registers

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - what runs
   * - ``func``
     - ``scan_en`` = 0
     - shaped traffic through the tiles
   * - ``shaper_off``
     - ``scan_en`` = 0, clamp enable = 1, path select = bypass
     - bypass traffic while the tiles are isolated and unclocked
   * - ``scan_shift``
     - ``scan_en`` = 1
     - every chain at 100 MHz on ``clk`` and ``ring_clk``, clamps transparent

Test
----

Full scan covers both clock domains, with separate chains for ``clk`` and ``ring_clk``. Each tile has
four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The cluster's ``scan_in`` and ``scan_out`` carry
the 32 tile chains (chain 4 t + c is tile t, chain c), then the top's four ``clk`` chains (32 to 35)
and its ``ring_clk`` chain (36). Tile chains are never joined to top chains, and each tile
``scan_out`` passes through its clamp. The RTL declares the scan ports, with scan outputs tied low
until the chains are stitched in layout. Every flop and synchronizer stage of both levels stands in
exactly one chain; only the clock gates' latches are outside.

Clock gating
------------

Release 1.1 gates the clock of every group of four or more register bits that share an enable, at
both levels and on both clocks. The RTL and its enables are those of release 1.0; synthesis puts a
kit clock gate (``ICGx1`` to ``ICGx8DC``, the cell that ``dm_clock_gate`` also uses) in place of the
hold multiplexers of each group. An ``ICGx1`` has the area of about three hold multiplexers, so a
group of fewer than four bits keeps its multiplexers. Synthesis chooses the groups from the
workload: it runs the design on the ports of the RTL bench's ``workload`` run and prices power, and
puts in a gate only where it saves more than it costs.

.. list-table::
   :header-rows: 1

   * - level
     - register bits
     - behind a gate
     - gated share
     - enables with a gate
     - gate cells after layout
   * - ``dm_tile``
     - 9,596
     - 5,274
     - 55.0%
     - 70
     - 240
   * - ``dm_cluster`` top
     - 10,553
     - 4,843
     - 45.9%
     - 489
     - 559, 8 of them the tile gates of ``dm_power_ctrl``

The shares are counted on the final netlists by the clock-gate check. The tile's gated groups are the
transmit buffers (2,080 bits, one enable a lane, high on 94.5% of the full-rate cycles), the lane
state and stage registers (2,720 bits, one enable a lane, high on every full-rate cycle), the
resolvers' pending state (280 bits, high on every other cycle) and the port data registers. The lane
state's gates save no clock power at full rate, but they take the place of 2,720 hold multiplexers:
a build that left them and the amplitude ports' output registers their multiplexers drew 1.2 mW more
(run gating-4). At the top the gated groups
are the port queues and skid-buffer entries (4,480 bits, enables high on 20% to 33% of the cycles),
the bypass's held half word and the configuration and status registers of both clock domains.

.. list-table::
   :header-rows: 1

   * - group without a gate
     - bits
     - reason
   * - tile receive buffers
     - 3,520
     - every bit loads its neighbour on a pop or a settled bit of its own group, so no four bits share an
       enable
   * - tile resolver held state, receive flush flag
     - 50
     - two bits or one bit to an enable
   * - tile resolver fill and settled counts, transmit fill counts, lane handshakes, ``k`` and ``n``
     - 750
     - no enable: they load on every cycle
   * - top whitening generators
     - 1,042
     - enables shared by fewer than four bits, as the register record of synthesis gives them
   * - top skid-buffer pointers, input words and 640 of their entry bits, credit and word counts
     - 2,230
     - enables shared by fewer than four bits, as the register record of synthesis gives them
   * - top port stages and captured words, bypass stages, skid-buffer levels, configuration copies to
       the tiles
     - 2,422
     - no enable: they load on every cycle

Every register takes a synchronous reset from a reset synchronizer, and synthesis makes the reset a term
of its gate's enable, so a gated register is reset while its group is disabled. The four-state reset
simulation checks this. The test enable of every gate is ``scan_en`` of its level (the tile's own port
inside the tile), so every gate is open in ``scan_shift``. No gate stands in a chain. The tiles' chains
keep their order; release 1.2 stitches the top's chains again (section "Top clock tree and scan order").
In ``shaper_off`` the tile clock stays stopped at the top's gate ahead of
the tile's gates. The clock-gate check fails on a gate whose test enable does not come from
``scan_en`` and on a gate in a chain.

A gate's clock pin is reached earlier than its registers by the delay of what lies behind it, and its
enable loses that delay. Layout therefore copies a gate of more than 24 registers into the fewest
copies of near equal size, each placed among its registers and driving them with no buffer between,
and at the top a gate joins its registers' region beside the tile. The clock tree is balanced through
the gates. Setup and hold at every enable are timed in every mode at both corners with the same
uncertainty and 5% OCV as every other endpoint, and the clock-tree report gives each gate's
registers, their spread, the delay behind the gate and its enable slack.

Power and the drop's activity are taken over the full-rate window of the workload run: 282 to
1,928 ns for the tile and 1,690 to 2,893 ns for the cluster, the windows in which the benches measure
one amplitude per lane and cycle each way. Reset, ring configuration and the ramp lie before them. From
release 1.2 the project's drop check records the cluster's activity over the same window as sign-off, read
from the cluster's sign-off configuration; its first run checks that the window lies inside the span in
which both FEC ports move a word every cycle (1,239 to 3,656 ns), and its second that every clock edge
of the window is at full rate. Release 1.1's drop check took that whole span.
Release 1.0's own layouts drew 35.888 mW a tile and 320.687 mW for the cluster over these windows, the
top's own share 33.584 mW (run power-baseline-1). The goals of release 1.1 are 5% below release 1.0
for the tile (34.09 mW), the top's own power no higher than release 1.0's (33.58 mW), and their sum
for the cluster, 8 x 34.09 + 33.58 = 306.30 mW.

Top clock tree and scan order
-----------------------------

Release 1.2 changes the top's layout alone; the RTL, the tile and the cluster's outline, tile slots,
pins and bumps are those of release 1.1.

Clock tree. The top has one tree on ``clk``, from the port through the gates to the top's registers and
the eight tiles' clock pins, and one on ``ring_clk``. The tree builder spends no skew on purpose, and the
target of each tile's clock pin takes the tile's own insertion delay from its SS and FF timing views
(about 247 ps at SS and 141 ps at FF), so that the tile's registers and the top's registers beside its
ports see nearly the same arrival. Each tile's clock gate in the power control stands beside that tile's
``clk`` pin (about 1.2 um from it). Sinks are clustered by gate and by place by the tree builder. After
routing, a leaf-balancing stage takes the widest timed register pair at SS, predicts on the routed wires
what each size of the leaf drivers (or of the two levels above them) on either side would give, takes
the best size if it narrows the pair, and keeps it only if the rerouted and extracted result narrowed
it; it ends when no pair is wider than 35 ps or no size helps.

Skew is the worst difference of the latest clock arrivals at one corner over timed register pairs, the
common part of the two clock paths cancelling, the tiles counted with their pin's arrival plus their own
insertion delay. Pairs on different clocks, and the clock gates, whose clock pin is reached ahead of
their registers on purpose and whose enables have their own setup and hold checks, are not counted.
The target is 40 ps at SS and at FF. The balanced latency at SS is held no higher than the tile pins
need and no higher than release 1.1's.

Scan order. The top keeps four chains on ``clk`` (32 to 35) and one on ``ring_clk`` (36), on the same
scan ports. They are stitched again once the tree is built: each clock's tree is walked depth first from
its port, the registers of a net nearest first from where the walk stands and then its subtrees nearest
first, and the walk is cut into that clock's chains, whose lengths differ by one flop at most. No chain
ends on a synchronizer's first stage. Consecutive flops then share all of their clock path but the last
nets, and a hop that crosses leaves gets at most the hold repair's delay on its own scan-in pin; no
lockup latch is used.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - order
     - ends in
   * - 32
     - ``clk``
     - 2,602
     - clock-tree leaf, then place
     - a buffer (even length)
   * - 33
     - ``clk``
     - 2,601
     - clock-tree leaf, then place
     - an inverter (odd length)
   * - 34
     - ``clk``
     - 2,602
     - clock-tree leaf, then place
     - a buffer
   * - 35
     - ``clk``
     - 2,601
     - clock-tree leaf, then place
     - an inverter
   * - 36
     - ``ring_clk``
     - 147
     - clock-tree leaf, then place
     - an inverter

The flop order of each chain is written to the cluster's chain report (``reports/scan_chains.order``),
from which the scan shift simulation takes it.

Hold repair pads only the ends that miss its margin (5 ps, and 10 ps at the ECO stage on extracted
wires) and is asked to keep 55 ps of setup on the paths it delays, which alone moved no cell (run
tree-4). At the ECO stage hold cells that earlier stages left on paths now within that setup margin are
therefore taken out and hold is repaired afresh. The constraints
of every layout stage are read once the wires are estimated or extracted, so that the register nearest
the mean clock arrival, from which the port budgets count, is picked on realistic arrivals.

Hold cells are hold repair's buffers, delay cells, lockup latches and every other cell that drives
scan-in pins alone; the project's tree report counts them against a target of 2,018 (release 1.0's
count) and sorts each by the path it serves.

Release 1.3: receive force order
--------------------------------

Release 1.3 changes the tile's receive control alone, as a functional ECO on release 1.2's routed
tile. The outcome is the one given in section Receive force in the tile. Release 1.2's RTL, bench and
flow scripts stay as they are, so that its databases still rebuild; the change and its test are patches
that make applies to copies of the RTL and the bench.

The change. The pending force of release 1.2 becomes two registers: a pending release, which blocks the
second stage and the ordinary words until the release, and the new forced-word flop
(``rx_force_word``), set by the release and cleared when its word is decided. The release no longer
waits for output room, and the forced word waits for room and for a cycle with no second stage before
it. In the layout this is 10 cells added and one removed: the new flop (a plain flop outside the four
scan chains, which stay as release 1.2 stitched them), nine gates of the next-state decode, and the
inverter of release 1.2's release term into the retire decode. The new cells stand in runs of fill
beside the cone, each within 1.5 um of the centre of the pins that it connects to, and 38 fill cells
made room for them, four of which came back in what was left of their runs. No other cell moved, and 20
nets were rerouted.

Views. The tile's LEF and timing views are written as release 1.2's were: from release 1.2's tile with
its clock tree, on estimated wires, one corner a session, here with the ECO's netlist change and its
new cells where the ECO placed them. The LEF keeps the size, the pins and the obstructions of every
routing layer. Its implant-layer obstructions differ in 30 lines where the new cells stand, between
68.2 and 71.2 um in x and 43.1 and 46.0 um in y. Every timing arc is within 2 ps of release 1.2's except
those of ``rx_bits_ready``, which reaches the changed decode in the same cycle: its setup constraint is
up to 17.1 ps smaller (earlier is not required of the top) and its hold constraint up to 5.8 ps larger
at SS, 0.9 ps at TT and under 0.5 ps at FF. The top is timed with these views.

Forces in the cluster. The cluster sends a force only after ``STALL_LIMIT`` cycles in which no FEC word
was accepted and no framer word was offered. Each tile then holds at most the five words of its feed
buffer, two in its input register and one in its first stage, and it steps them out or stops for room
within a few cycles of the last accepted word, after which nothing in the cluster changes until the
force arrives. A tile that stopped for room can step again only after one of its words leaves, which
needs a framer word, and that needs the forced word of a starving tile first. So no tile runs a second
stage in the cycle after the pulse reaches it, and every tile releases at p + 2. In the cluster bench's
``miss`` run on release 1.3's RTL, none of the 24 tile forces met a second stage in p + 1 (run
force-order-2).

Release 1.4: scan of the forced-word flop
-----------------------------------------

Release 1.4 puts release 1.3's forced-word flop into a tile scan chain, as a second ECO on release 1.3's
routed tile. The RTL is release 1.3's patched copy, so no logic function changes; the tile's netlist,
layout and chain report change, and the top is release 1.2's.

The change. The plain flop (``DFFHQNx1``) is replaced under its own name by an ``SDFHx1``, the kind and
drive of 9,371 of the tile's 9,596 other scan flops, with its data, clock and output on the plain flop's
nets. Its scan enable joins the branch of the ``scan_en`` tree that drives its successor in the chain. The
flop stands in the nearest run of fill wide enough for it, 2.1 um from the centre of the cells on its data
and output nets, and the plain flop's place is fill again: 13 fill cells removed and 10 added. No other
cell moved, and five nets were rerouted (run scan-eco-1).

Chain. Of all hops of the four tile chains, the flop goes into the one whose detour through its place is
shortest: chain 2, between ``settled[2]`` and ``held[0]`` of the carry resolver of receive lane 5, stream 1
(positions 875 and 876 before the change), for 1.08 um of added wire. Both hops lie on the clock-tree leaf
of the flop itself, and they need no hold cells. Every flop inverts and the end cell of chain 2 is kept,
so chain 2 now inverts from ``scan_in[2]`` to ``scan_out[2]``, and so does cluster chain 4 t + 2 in every
tile.

.. list-table::
   :header-rows: 1

   * - tile chain
     - flops
     - ends in
     - inverting stages, ``scan_in`` to ``scan_out``
   * - 0, 1, 3
     - 2,399
     - an inverter
     - 2,400 (even)
   * - 2
     - 2,400
     - an inverter
     - 2,401 (odd)

Views. The tile's LEF and timing views are written as release 1.3's were, from release 1.2's tile with its
clock tree, here with both ECOs' changes and cells. The LEF keeps the size, the pins and the obstructions
of every routing layer, and its implant-layer obstructions differ in 10 lines where the flop left and
where it stands. Every timing arc is within 0.5 ps of release 1.3's. ``rx_bits_ready`` reaches the new
flop's data input in the same cycle, and the scan flop needs more setup than the plain flop, so its arcs
may differ by up to 25 ps; they moved by 0.12 ps at most, because that port's worst paths end at other
registers.

Clamp test. ``rst_n`` resets the power control straight to the isolated state, and the tile clock enable
has one register stage after it while each tile's clamp enable has two, so the tiles stop a cycle before
their clamps close, still active. A tile that stops on a step with an overflow event holds
``stat_rx_overflow`` high until its reset at power-up, and only its clamp keeps that flag from the overflow
count, which counts again once ``rst_n`` ends. The count survives the open cycle only because the
configuration reset still holds it, which needs ``rst_n`` of at least the specified four cycles. The cluster
bench's test ``clamp_reset`` pulses ``rst_n`` in mid-traffic and requires the count to read 0 after power-up,
which a tile clamp that never closes fails. The gate-level isolation simulation drives each unpowered tile's
outputs in turn and then all together, in two simulators, and checks while the clamps are set that every tile
chain's ``scan_out`` is 0, that the overflow count does not change and that no register of the top becomes
unknown.

Full scan. Every sequential cell of each level's final netlist, clock gates apart, must stand in exactly
one chain of that level's chain report, and at the cluster every tile slot is read with the tile netlist
that it carries. Release 1.3's tile fails this with ``rx_force_word`` outside every chain (run
full-scan-1); release 1.4 passes at both levels.

Release 1.5: the power control's meetings
-----------------------------------------

Release 1.5 changes the power control and the enable logic of the top, as a functional ECO on release 1.2's
routed top, which releases 1.3 and 1.4 carry. The tile is release 1.4's, and the RTL is release 1.4's
patched copy with the power control's patch.

The faults. Release 1.4's enable logic learns that the tiles are closing only from ``clamps_enabled``,
registered once more, four cycles after a power-down commits, and the commit learns of the enable only
through the registered quiet count. A shaped rise decided from the cycle before the commit to three cycles
after it therefore passes, and it enables tiles whose clamps close and whose clock stops: the shaped path
runs against clamped tiles, framer words taken by the skid buffers never come back, and ``pwr_iso_ack``
rises under an enabled datapath. On ``rst_n`` the acknowledge rose at edge 3, the tile clock stopped after
edge 5 and the clamps closed only at edge 6, so each tile's frozen outputs reached the top for a cycle, and
the overflow count survived only because the configuration reset still held it.

The change.

.. list-table::
   :header-rows: 1

   * - decision or register
     - release 1.4
     - release 1.5
   * - shaped rise
     - ports empty and ``tiles_open``
     - also the power control RUNNING with its synchronized request low (``shaped_allowed``)
   * - power-down commit
     - ``request & idle``
     - ``request & idle & ~shaped``
   * - ``clamp_enable`` copies
     - ``clamp_next``
     - ``clamp_set`` = ``clamp_next | early_reset``
   * - ``clamp_local`` copies
     - ``clamp_enable``
     - ``clamp_enable | clamp_set``
   * - reset of the enable logic (``dm_config_clk``)
     - ``config_reset``
     - ``config_reset | early_reset``
   * - ``pwr_iso_ack`` set
     - power reset or ``early_reset``
     - unchanged

The rise needs the request low and the commit needs it high, and both read the same request register, so
they are never decided in one cycle, and the term on ``shaped`` covers a rise decided in the cycle before. On
``rst_n`` both clamp copies set from the reset synchronizer at edge 3, where ``pwr_iso_ack`` rises as in
release 1.4, and the enable logic's reset from the synchronizer clears the tile enables at the same edge, two
edges before each tile's last. The acknowledge must rise by edge 3: a ``rst_n`` of the shortest four cycles
that falls within 50 ps after a ``clk`` edge ends before its fourth sampling edge takes effect, and the
cluster bench's reset test checks the pins there. An acknowledge at edge 4 failed that test in the first
sign-off run (run power-reset-1). On a power-down the copies beside the clamps now set one cycle earlier,
at the same edge as the first copies. No register is added, and the status bits keep their meaning.

The ECO. Sixteen cells stand in fill beside their cones, of the threshold flavour of the fill there, so
no start cell moves: an OR5 that gives the enable logic ``~tiles_open | request | state != RUNNING`` in place
of the ``tiles_open`` register's output, an AND2 that gives the commit ``idle & ~shaped``, a NAND2 of the
``clamp_next`` and reset synchronizer registers at the root of the first clamp copies' buffer tree, two
buffers that carry the synchronizer's output 200 um north to that gate (the early_reset tree reaches the
power control 280 ps after ``clamp_next``, more than the 600 ps branch to tile 0's copy can take), an OR2 at
each copy beside the clamps that taps ``clamp_set`` from that tree, two buffers that carry it to the five
copies that stand 130 to 140 um from the tree's nets or beside its branch to tile 0's first copy, and an AND2
of ``config_reset``'s and the synchronizer's outputs ahead of ``config_reset``'s tree. 71 fill cells were
removed, and the layout stage's worst setup and hold did not move (run power-eco-1).

Tests. The cluster bench's test ``enable_powerdown`` applies the shaped path with the enable while
``pwr_iso_req`` rises, at every offset of r from 12 cycles before to 12 after the cycle in which the rise
would be decided, with a power-up between cases, and checks each offset's outcome, that ``pwr_iso_ack`` is
never high while the shaped path is enabled, that the framer words taken on the shaped path come back and
that bypass traffic is exact. It runs with the clamp test as the bench run ``power``. A unit bench of the
power control and the enable logic with the top's glue checks every cycle that no tile is enabled behind
closed clamps or a stopped clock, that the clamps close no later than the clock stops, that no shaped rise
is decided outside RUNNING or with the clamps seen closed, and that ``pwr_iso_ack`` is never high while a
clamp is open, over ``rst_n`` of 4 to 30 cycles from every power state and random start states. The same
four properties are proved by k-induction at depth 64 (run power-meetings-1).

Clamp check. The clamp check also traces every clamp's enable pin back to its tile's ``clamp_local``
register with ``scan_en`` at 0, through buffers and inverters and through the one gate that joins
``scan_en``, whose other input must reach the ``scan_en`` port through buffers alone, and it requires the
clamp to close when the register is set.

Sizes and margins
-----------------

The requirements give their figures at 12 lanes per tile: 192-bit framer and FEC buses, 96 amplitudes
per cycle each way and about 26,000 cells per tile, with 10 to 14 lanes accepted after trial
synthesis. At 12 lanes the tile synthesized to 69,996 cells with buffers of 80 and 128 bits
(tile-synth-1), and about 29,000 of those cells were the 4,992 buffer bits, because ASAP7 has no flop
with an enable. Buffers of 104 and 176 bits, deep enough for the miss target, took it to 81,355 cells
(depth-trial-1), above the size bar of 78,000 synthesized cells (1.5 times the specification's limit
of 52,000). The design therefore uses ``LANES`` = 10, the value of the accepted range nearest the
planned size. Every bus keeps two bits per lane, so the cluster moves 80 amplitudes per cycle each
way.

At ``LANES`` = 10 with ``TX_DEPTH`` = 104 and ``RX_DEPTH`` = 176 the tile synthesizes to 67,317
cells, 9,596 of them registers, with 8,363.9 um2 of cell area (tile-synth-2). This is below the size
bar, so the buffer storage is kept as it is, and the planned tile size is corrected to the measured
67,317 cells. The outline is set from the cell area of the tile after its scan flops are swapped in,
9,063.4 um2 for the tile-synth-2 netlist. At 58% utilization the core side is
sqrt(9,063.4 / 0.58) = 125.006 um, rounded up to 125.01 um on the 0.27 um row grid, and a margin of
0.54 um on each side makes the tile a 126.09 um square (15,898.7 um2).

Every handshake that joins or broadcasts over the eight tiles runs through per-tile feed and collect
buffers with credit counts kept in registers, so that no signal crosses the die through more than a
gate or two. Each of these 32 skid buffers lies along its tile's edge and splits the tile word into
four groups of bits (five bits at ``LANES`` = 10), each with its own copies of the pointers.
Elaboration stops when 2 ``LANES`` does not split into four groups, so ``LANES`` must be even.

The top synthesizes to 31,716 cells at ``LANES`` = 10 (cluster-signoff-3), against a planned 14,000 and
the size bar of 42,000 synthesized cells (1.5 times the specification's limit of 28,000), so the
planned top size is corrected to the measured one. Most of the difference lies in the credit-counted
skid buffers, the stage registers on every long hop and the four-entry input ports, which the
planned figure did not hold.

The logic of one recurrence stage must fit in about 950 ps at the SS corner: 1176 ps less 25 ps of
uncertainty, 5% OCV, clock-to-output, setup and the scan multiplexer. Tile ports are registered on both
sides of the boundary, and the tile's port budget is 600 ps from the clock for its inputs and 600 ps
before the clock for its outputs, which leaves the top about half a period for the wire across a
channel.

