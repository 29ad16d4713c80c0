Orlop-DM interface specification
================================

This document gives what is seen at the ports and registers of ``dm_cluster`` and ``dm_tile``. The
function behind them is defined in the Orlop-DM shaping cluster specification.

Handshake
---------

Every data port is valid/ready. A word transfers in a cycle where valid and ready are both high at
the rising edge of ``clk``. Once valid is high it stays high, with the data unchanged, until the word
transfers. Valid must not wait for ready. Ready may rise and fall at any time and may wait for valid.
No port accepts a transfer, and no output is valid, while the logic behind it is in reset or the
datapath is disabled, except an output port register that still holds a word from before the enable
fell. Only the word offered at the pin in the second cycle with the effective enable low stays, and the
words queued behind it are dropped.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - ``clk`` domain reset, active low
   * - ``fr_in_data``, ``fr_in_valid``, ``fr_in_ready``
     - in, in, out
     - 160, 1, 1
     - ``clk``
     - information bits from the framer
   * - ``fr_out_data``, ``fr_out_valid``, ``fr_out_ready``
     - out, out, in
     - 160, 1, 1
     - ``clk``
     - recovered bits to the framer
   * - ``fec_out_data``, ``fec_out_valid``, ``fec_out_ready``
     - out, out, in
     - 160, 1, 1
     - ``clk``
     - 80 amplitudes to the FEC encoder, amplitude l at bits [2 l + 1 : 2 l]
   * - ``fec_in_data``, ``fec_in_valid``, ``fec_in_ready``
     - in, in, out
     - 160, 1, 1
     - ``clk``
     - 80 amplitudes from the FEC decoder
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring domain reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - ring input from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - ring output to the next node
   * - ``pwr_iso_req``
     - in
     - 1
     - asynchronous
     - power-down request from the module controller
   * - ``pwr_iso_ack``
     - out
     - 1
     - ``clk``
     - tiles isolated, ``VDD_DM`` may be off
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - ``clk``, ``ring_clk``
     - chains 0 to 31 in the tiles, 32 to 35 top ``clk``, 36 top ``ring_clk``

Each data input port (``fr_in``, ``fec_in``) registers the pin's data, and the transfer (valid and
ready), beside the pins. The input budget (420 ps at the framer ports and 600 ps at the FEC ports,
from the mean clock arrival) is taken outside the cluster, so the rest of the period is spent on the
wire from the pin to its register and not on logic. A word joins the port's queue one cycle after it
transfers. The pin's ready is a register as well, set one cycle ahead as if a word transferred in
every cycle with ready high. The queue therefore holds four entries, which keeps one word per cycle.
The handshake seen at the pins is the one described under Handshake.

Tile ports
----------

Every tile output and every data and control input is registered next to its pin. The two ready
inputs, ``tx_amp_ready`` and ``rx_bits_ready``, also reach the tile's next-state decode in the same
cycle, as an output register's ready does, so the tile's timing views carry setup and hold arcs on them
that follow that decode. The four data buses carry the tile words of
2 ``LANES`` bits. Bit 2 j + s of ``tx_bits_data`` and ``rx_bits_data`` is lane j, stream s. Bits
[2 j + 1 : 2 j] of ``tx_amp_data`` and ``rx_amp_data`` are lane j's amplitude code.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated tile clock and tile reset from ``dm_power_ctrl``
   * - ``tx_bits_data``, ``tx_bits_valid``, ``tx_bits_ready``
     - in, in, out
     - 20, 1, 1
     - whitened information bits
   * - ``tx_amp_data``, ``tx_amp_valid``, ``tx_amp_ready``
     - out, out, in
     - 20, 1, 1
     - amplitude codes of the matchers
   * - ``rx_amp_data``, ``rx_amp_valid``, ``rx_amp_ready``
     - in, in, out
     - 20, 1, 1
     - received amplitude codes
   * - ``rx_bits_data``, ``rx_bits_valid``, ``rx_bits_ready``
     - out, out, in
     - 20, 1, 1
     - recovered bits, still whitened
   * - ``cfg_enable``
     - in
     - 1
     - effective datapath enable. Low clears every stream, buffer and block count
   * - ``cfg_k``, ``cfg_n``
     - in
     - 8, 8
     - active k and n, stable while ``cfg_enable`` is high
   * - ``cfg_tx_force``, ``cfg_rx_force``
     - in
     - 1, 1
     - one-cycle force pulses after a miss. The receive force's outcome cycle by cycle is given in the
       Orlop-DM shaping cluster specification, section Receive force in the tile, and under Requests
       that meet below
   * - ``stat_rx_overflow``
     - out
     - 1
     - one-cycle pulse in every cycle in which a receive stream of the tile has an overflow event, as
       the resolver table of the specification (section Carry resolver and exact k) defines it
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the tile's four chains

With ``cfg_enable`` high, ``tx_bits_ready`` and ``rx_amp_ready`` rise at the fourth rising edge of
``clk`` after ``rst_n`` rises, so that after a release just past a rising edge the first word can
transfer at the fifth.

Ring
----

The ring is a register ring with no back-pressure. A packet is four consecutive beats with
``ring_in_valid`` high.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - meaning
   * - 0
     - [7] response, [6:0] hop count
     - hop count of the node that takes the request
   * - 1
     - [7] write, [6] unused, [5:0] address
     - register address
   * - 2
     - [7:0]
     - data [15:8]
   * - 3
     - [7:0]
     - data [7:0]

The node passes every beat to ``ring_out`` one ``ring_clk`` cycle later. A response packet passes
unchanged. A request with a hop count above zero passes with the hop count decremented. A request
with hop count zero is taken: it leaves as a response (bit 7 of beat 0 set, hop count 0) with beat 1
unchanged, read data in beats 2 and 3 for a read and the written data for a write. A write takes effect
when beat 3 arrives. Valid falling before beat 3 ends the packet, and a write in it has no effect. After
four beats a fifth beat with valid still high starts a new packet. No packet may be under way on
``ring_in`` when ``ring_rst_n`` ends, and ``ring_in_valid`` must be low at the first three rising edges
of ``ring_clk`` after that, while the node's reset passes its two-flop synchronizer. The node takes the
first beat with valid high after its reset as beat 0. A read or write to an address that is not in the
map, or a write to a read-only register, returns 0 and has no effect.

Registers
---------

Reads of CTRL, K and N return the ``clk`` copy, the configuration in force, not the staged value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - CTRL
     - read, write
     - [0] enable, [1] path (0 shaped, 1 bypass), [2] bypass format (0 16QAM, 1 64QAM)
     - 0
   * - 0x01
     - K
     - read, write
     - [7:0] k
     - 192
   * - 0x02
     - N
     - read, write
     - [7:0] n
     - 108
   * - 0x03
     - APPLY
     - write
     - any write copies CTRL, K and N into the held registers and toggles the apply flag, and reads
       return 0
     - 0
   * - 0x04
     - STATUS
     - read
     - [0] datapath enabled, [1] enable waiting for the output registers or the tiles, [2] last
       apply refused, [3] ``pwr_iso_ack``, [4] clamps enabled, [5] reload after ``rst_n`` pending
     - live state (after ``rst_n``: 0b111000, bit 2 unchanged)
   * - 0x05
     - TX_MISS
     - read
     - [15:0] transmit misses, saturating
     - 0
   * - 0x06
     - RX_MISS
     - read
     - [15:0] receive misses, saturating
     - 0
   * - 0x07
     - RX_OVERFLOW
     - read
     - [15:0] cycles with a resolver overflow in any tile, saturating
     - 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APPLY while the datapath is enabled
     - the ``clk`` copy changes at once, and k, n, path and format take effect at the next rise of the
       effective enable. A change of the enable bit itself takes effect at once
   * - write to CTRL, K or N between APPLY and its load on the ``clk`` side
     - the held registers do not change, so the load takes the values of the APPLY
   * - two APPLY writes closer than the handshake
     - the ``clk`` side may see both toggles as one and loads the later held values
   * - APPLY with an unsupported (k, n)
     - refused as a whole on the ring side, held registers and toggle unchanged, STATUS[2] set until
       the next accepted apply
   * - a packet for another node
     - passes with its hop count decremented
   * - a response packet
     - passes unchanged
   * - a malformed packet (valid falls before beat 3)
     - no write, the beats seen pass on as in a whole packet
   * - ``rst_n`` while the ring side applies
     - the reload after ``rst_n`` goes through the apply handshake, so it loads a consistent set
   * - ``rst_n`` of any length, or pulses in any succession
     - the reload completes after the last pulse, at most four ``ring_clk`` cycles after it ends, with
       the last accepted configuration. A reload answer that meets a pulse is dropped and followed by
       another
   * - ``ring_rst_n`` alone
     - the ``clk`` copy and the datapath are unchanged, held registers return to reset values. The
       ``clk`` side ignores the apply toggle from the second ``clk`` edge after the pin falls to the second
       edge after it rises
   * - both resets at power-up, ``rst_n`` ending first
     - nothing is loaded until ``ring_rst_n`` has ended. The reload then loads the reset values, and the
       datapath stays disabled with CTRL 0, K 192 and N 108 until software applies
   * - ``cfg_rx_force`` at a tile with no receive step in the cycle after the pulse reaches the tile's
       register (p + 1, p being the cycle in which the register holds it)
     - the release is applied in p + 2, and the forced word enters the output register with it when the
       register has room. Words decided up to p leave first, unchanged. This is the case that the
       cluster presents, since its pulse follows ``STALL_LIMIT`` cycles without an accepted FEC word
   * - ``cfg_rx_force`` meeting a receive step (second stage in p + 1)
     - the release waits one cycle, to p + 3, while that step's carry writes its bits, and acts on the
       buffers with those bits. Steps yield in p + 2 and p + 3 and resume in p + 4
   * - ``cfg_rx_force`` with ``rx_bits`` back-pressured
     - the release does not wait for the output. The forced word waits for room in the output
       register, no other word is decided meanwhile, steps go on, and each cycle in which the word waits
       with room holds back the next step, so the word never follows a step directly
   * - a second ``cfg_rx_force`` pulse up to the cycle in which the forced word is decided
     - joins the pending force: one release and one forced word in all. A later pulse starts a new force
   * - a shaped-path enable against a power-down, r being the first ``clk`` cycle in which the power
       control's synchronized ``pwr_iso_req`` is high: the shaped rise decided in r - 2 or r - 1
     - the shaped path runs and the power-down waits with ``pwr_iso_ack`` low. A rise decided in r - 1
       makes ``shaped`` high in r, which holds off the commit in r. The power-down starts once software
       drops the enable and selects bypass and the quiet count has seen the shaped path stopped
   * - the shaped rise that would be decided in r, r + 1, r + 2, r + 3 or r + 4
     - the rise waits and the power-down completes: the commit is taken in r when the quiet count holds,
       the clamps close at edge r + 2 and ``pwr_iso_ack`` rises at edge r + 4. STATUS[1] shows the enable
       waiting, and the enable rises after the next power-up, once the clamps are seen open. No shaped
       rise is decided while the power control is out of RUNNING or its synchronized request is high
   * - ``pwr_iso_req`` while shaped traffic runs
     - the request waits with ``pwr_iso_ack`` low until software drops the enable and selects bypass
       and the quiet count holds, and then the power-down runs. While the request is high and the power
       control runs, no new shaped rise is decided
   * - ``rst_n`` against the clamps and the acknowledge, edge 1 being the first ``clk`` edge that samples
       ``rst_n`` low
     - ``early_reset`` is high from cycle 2 and the block resets from cycle 3. At edge 3 both clamp copies
       set and the clamps close, ``pwr_iso_ack`` rises with them and the tile enables clear. The tile clock
       enable falls at edge 5, so each tile's last clock edge comes after its clamps closed, and the tile
       reset is held from edge 5. ``pwr_iso_ack`` is never high while a clamp is open with ``scan_en`` low.
       A 4-cycle ``rst_n`` that falls just after a ``clk`` edge ends before a fourth edge takes effect, so
       the pins show the isolated state after three
   * - ``cfg_enable`` falling, or ``rst_n``, with a force pending
     - the pending release and the pending forced word are cleared with the rest of the receive state,
       and no forced word follows
