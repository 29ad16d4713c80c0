`timescale 1ns/1ps

`define DM_REF_SIZES_ONLY
`include "tb/dm_ref_pkg.sv"

module dm_isolation_tb;
  import dm_ref_pkg::LANES;
  import dm_ref_pkg::BUS_BITS;
  import dm_ref_pkg::CLUSTER_LANES;
  import dm_ref_pkg::TILES;

  localparam int SCAN_CHAINS = 37;
  localparam int TILE_CHAINS = 4;
  localparam int WORDS = 4096;
  localparam real PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real EDGE_GAP_NS = 0.05;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_APPLY = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS = 6'h04;
  localparam logic [5:0] ADDRESS_RX_OVERFLOW = 6'h07;
  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_BYPASS = 2;
  localparam int CTRL_FORMAT64 = 4;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_ACK = 8;
  localparam int STATUS_CLAMPS = 16;
  localparam int STATUS_RELOAD = 32;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [BUS_BITS-1:0]    fr_in_data = '0;
  logic                   fr_in_valid = 1'b0;
  wire                    fr_in_ready;
  wire  [BUS_BITS-1:0]    fr_out_data;
  wire                    fr_out_valid;
  logic                   fr_out_ready = 1'b0;
  wire  [BUS_BITS-1:0]    fec_out_data;
  wire                    fec_out_valid;
  logic                   fec_out_ready = 1'b0;
  logic [BUS_BITS-1:0]    fec_in_data = '0;
  logic                   fec_in_valid = 1'b0;
  wire                    fec_in_ready;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;
  wire  [7:0]             ring_out_data;
  wire                    ring_out_valid;
  logic                   pwr_iso_req = 1'b0;
  wire                    pwr_iso_ack;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // The tiles' supply and what each unpowered tile drives, read by the unpowered tile model: an unpowered
  // tile drives every output unknown, or with tile_noisy set the known noise of tile_noise, new every cycle.
  // A powered tile drives its outputs low.
  logic [TILES-1:0]       tile_off = '0;
  logic [TILES-1:0]       tile_noisy = '0;
  logic [TILES-1:0][63:0] tile_noise = '0;

  dm_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .fr_in_data(fr_in_data),
    .fr_in_valid(fr_in_valid),
    .fr_in_ready(fr_in_ready),
    .fr_out_data(fr_out_data),
    .fr_out_valid(fr_out_valid),
    .fr_out_ready(fr_out_ready),
    .fec_out_data(fec_out_data),
    .fec_out_valid(fec_out_valid),
    .fec_out_ready(fec_out_ready),
    .fec_in_data(fec_in_data),
    .fec_in_valid(fec_in_valid),
    .fec_in_ready(fec_in_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .pwr_iso_req(pwr_iso_req),
    .pwr_iso_ack(pwr_iso_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef DM_NETLIST
  `include "dm_isolation_flops.svh"
`else
  if (LANES != dm_pkg::LANES) begin : g_lanes_check
    $fatal(1, "bench LANES = %0d, the RTL has %0d", LANES, dm_pkg::LANES);
  end
`endif

  // clocks; the bench samples just before each rising edge and drives just after it
  event clk_sample;
  event clk_drive;
  event ring_sample;
  event ring_drive;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0 - EDGE_GAP_NS);
      -> clk_sample;
      #(EDGE_GAP_NS) clk = 1'b1;
      #(EDGE_GAP_NS);
      -> clk_drive;
      #(PERIOD_NS / 2.0 - EDGE_GAP_NS) clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(RING_PERIOD_NS / 2.0 - EDGE_GAP_NS);
      -> ring_sample;
      #(EDGE_GAP_NS) ring_clk = 1'b1;
      #(EDGE_GAP_NS);
      -> ring_drive;
      #(RING_PERIOD_NS / 2.0 - EDGE_GAP_NS) ring_clk = 1'b0;
    end
  end

  // run state
  string test_name = "isolation";
  int    errors = 0;
  int    cycle = 0;
  int    ring_cycle = 0;
  bit    watch_outputs = 1'b0;
  bit    watch_controls = 1'b0;
  bit    watch_ring = 1'b0;
  bit    watch_after_reset = 1'b0;
  bit    watch_flops = 1'b0;
  bit    watch_scan = 1'b0;
  bit    expect_isolated = 1'b0;
  bit    traffic_on = 1'b0;
  int    unknown_output_cycles = 0;
  int    unknown_flop_cycles = 0;
  int    scan_fault_cycles = 0;
  string phase = "";

  // each message names the phase of the run, which says what the tiles drive
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      if (phase != "") begin
        $display("error: cycle %0d: %s: %s", cycle, phase, message);
      end else begin
        $display("error: cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // traffic state, counted over the whole run
  logic [BUS_BITS-1:0] framer_words [0:WORDS-1];
  logic [BUS_BITS-1:0] fec_expected [0:2*WORDS-1];
  logic [BUS_BITS-1:0] loop_words [0:2*WORDS-1];
  int framer_budget = 0;
  int framer_sent = 0;
  int fec_expected_count = 0;
  int fec_seen = 0;
  int loop_in = 0;
  int loop_out = 0;
  int framer_seen = 0;
  bit format64 = 1'b1;
  bit compare_data = 1'b1;
  bit framer_taken = 1'b0;
  bit fec_in_taken = 1'b0;

  function automatic logic [BUS_BITS-1:0] random_word();
    logic [BUS_BITS-1:0] word;
    for (int part = 0; part < BUS_BITS / 32; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  // 16QAM: amplitude l of the first word is {0, bit l}, of the second {0, bit 8 LANES + l}
  function automatic logic [BUS_BITS-1:0] uniform_16qam(input logic [BUS_BITS-1:0] word, input int half);
    logic [BUS_BITS-1:0] amplitudes;
    for (int lane = 0; lane < CLUSTER_LANES; lane++) begin
      amplitudes[2*lane] = word[CLUSTER_LANES*half + lane];
      amplitudes[2*lane+1] = 1'b0;
    end
    return amplitudes;
  endfunction

  // ports, sampled before the edge; an exclusive or of the bits is unknown exactly when one bit is, and
  // reads long concatenations correctly where $isunknown does not
  always @(clk_sample) begin
    int unknown;
    cycle = cycle + 1;

    if (watch_outputs && (^{fr_in_ready, fr_out_data, fr_out_valid, fec_out_data, fec_out_valid, fec_in_ready,
                            ring_out_data, ring_out_valid, pwr_iso_ack, scan_out}) === 1'bx) begin
      unknown_output_cycles = unknown_output_cycles + 1;
      if (unknown_output_cycles == 1) begin
        fail($sformatf("unknown output: fr_in_ready %b fr_out_valid %b fec_out_valid %b fec_in_ready %b pwr_iso_ack %b ring_out_valid %b, fr_out_data %0s, fec_out_data %0s, ring_out_data %0s, scan_out %0s",
                       fr_in_ready, fr_out_valid, fec_out_valid, fec_in_ready, pwr_iso_ack, ring_out_valid,
                       (^fr_out_data) === 1'bx ? "unknown" : "known", (^fec_out_data) === 1'bx ? "unknown" : "known",
                       (^ring_out_data) === 1'bx ? "unknown" : "known", (^scan_out) === 1'bx ? "unknown" : "known"));
      end
    end
    // with the clamps set, every tile chain's scan_out is held at 0, whatever its tile drives
    if (watch_scan && scan_out[TILES*TILE_CHAINS-1:0] !== '0) begin
      scan_fault_cycles = scan_fault_cycles + 1;
      if (scan_fault_cycles <= 5) begin
        fail($sformatf("tile chains not 0 with the clamps set: scan_out[%0d:0] is %b (%s)", TILES * TILE_CHAINS - 1,
                       scan_out[TILES*TILE_CHAINS-1:0], chains_by_tile(scan_out[TILES*TILE_CHAINS-1:0])));
      end
    end
    if (watch_controls && (^{fr_in_ready, fr_out_valid, fec_out_valid, fec_in_ready, pwr_iso_ack}) === 1'bx) begin
      unknown_output_cycles = unknown_output_cycles + 1;
      if (unknown_output_cycles <= 5) begin
        fail($sformatf("unknown control output: fr_in_ready %b fr_out_valid %b fec_out_valid %b fec_in_ready %b pwr_iso_ack %b",
                       fr_in_ready, fr_out_valid, fec_out_valid, fec_in_ready, pwr_iso_ack));
      end
    end
    if (watch_controls && ((fr_out_valid === 1'b1 && (^fr_out_data) === 1'bx) ||
                           (fec_out_valid === 1'b1 && (^fec_out_data) === 1'bx))) begin
      fail("an output is valid with unknown data");
    end
`ifdef DM_NETLIST
    if (watch_flops && top_flops_unknown()) begin
      unknown_flop_cycles = unknown_flop_cycles + 1;
      if (unknown_flop_cycles == 1) begin
        report_unknown_flops(REPORT_LIMIT, unknown);
        fail($sformatf("%0d of %0d flops of the top are unknown", unknown, TOP_FLOPS));
      end
    end
`endif
    if (expect_isolated && (pwr_iso_ack !== 1'b1)) begin
      fail("pwr_iso_ack fell while VDD_DM is off");
    end

    // transfers of the edge to come
    if (!traffic_on) begin
      framer_taken = 1'b0;
      fec_in_taken = 1'b0;
    end else begin
      sample_transfers();
    end
  end

  task automatic sample_transfers();
    framer_taken = fr_in_valid && fr_in_ready === 1'b1;
    if (framer_taken) begin
      framer_words[framer_sent] = fr_in_data;
      framer_sent = framer_sent + 1;
      if (format64) begin
        fec_expected[fec_expected_count] = fr_in_data;
        fec_expected_count = fec_expected_count + 1;
      end else begin
        fec_expected[fec_expected_count] = uniform_16qam(fr_in_data, 0);
        fec_expected[fec_expected_count + 1] = uniform_16qam(fr_in_data, 1);
        fec_expected_count = fec_expected_count + 2;
      end
    end
    if (fec_out_valid === 1'b1 && fec_out_ready) begin
      if (compare_data && fec_seen >= fec_expected_count) begin
        fail("fec_out gave a word that no framer word asks for");
      end else if (compare_data && fec_out_data !== fec_expected[fec_seen]) begin
        fail($sformatf("fec_out word %0d is %h, expected %h", fec_seen, fec_out_data, fec_expected[fec_seen]));
      end
      fec_seen = fec_seen + 1;
      loop_words[loop_in] = fec_out_data;
      loop_in = loop_in + 1;
    end
    fec_in_taken = fec_in_valid && fec_in_ready === 1'b1;
    if (fec_in_taken) begin
      loop_out = loop_out + 1;
    end
    if (fr_out_valid === 1'b1 && fr_out_ready) begin
      if (compare_data && framer_seen >= framer_sent) begin
        fail("fr_out gave a word that no framer word asks for");
      end else if (compare_data && fr_out_data !== framer_words[framer_seen]) begin
        fail($sformatf("fr_out word %0d is %h, expected %h", framer_seen, fr_out_data, framer_words[framer_seen]));
      end
      framer_seen = framer_seen + 1;
    end
  endtask

  // ports, driven after the edge; valid stays high with its word until the transfer
  always @(clk_drive) begin
    if (framer_taken || !fr_in_valid) begin
      fr_in_valid <= 1'b0;
      if (framer_sent < framer_budget && $urandom_range(0, 99) < 80) begin
        fr_in_valid <= 1'b1;
        fr_in_data <= random_word();
      end
    end
    if (fec_in_taken || !fec_in_valid) begin
      fec_in_valid <= 1'b0;
      if (loop_out < loop_in && $urandom_range(0, 99) < 85) begin
        fec_in_valid <= 1'b1;
        fec_in_data <= loop_words[loop_out];
      end
    end
    fec_out_ready <= traffic_on && $urandom_range(0, 99) < 75;
    fr_out_ready <= traffic_on && $urandom_range(0, 99) < 75;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_noise[tile] <= {$urandom, $urandom};
    end
  end

  // the tiles whose chains are not 0, for a message
  function automatic string chains_by_tile(input logic [TILES*TILE_CHAINS-1:0] chains);
    string text;
    text = "";
    for (int tile = 0; tile < TILES; tile++) begin
      if (chains[tile*TILE_CHAINS +: TILE_CHAINS] !== '0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("tile %0d %b", tile, chains[tile*TILE_CHAINS +: TILE_CHAINS])};
      end
    end
    return text;
  endfunction

  // ring driver and response collector
  logic [8:0] ring_beats [0:63];
  int         ring_beats_in = 0;
  int         ring_beats_out = 0;
  int         ring_idle = 0;
  bit         ring_previous_valid = 1'b0;
  int         ring_position = 0;
  logic [7:0] ring_packet [0:3];
  int         ring_responses = 0;
  logic [15:0] ring_response_data = '0;

  always @(ring_sample) begin
    ring_cycle = ring_cycle + 1;
    if (watch_ring && (^ring_out_valid) === 1'bx) begin
      fail("unknown ring_out_valid");
    end
    if (ring_out_valid === 1'b1) begin
      ring_position = ring_previous_valid ? (ring_position + 1) % 4 : 0;
      ring_packet[ring_position] = ring_out_data;
      if (ring_position == 3 && ring_packet[0][7]) begin
        ring_response_data = {ring_packet[2], ring_packet[3]};
        ring_responses = ring_responses + 1;
      end
    end
    ring_previous_valid = ring_out_valid === 1'b1;
    ring_idle = ring_in_valid ? 0 : ring_idle + 1;
  end

  always @(ring_drive) begin
    if (ring_beats_out < ring_beats_in) begin
      ring_in_valid <= ring_beats[ring_beats_out % 64][8];
      ring_in_data <= ring_beats[ring_beats_out % 64][7:0];
      ring_beats_out = ring_beats_out + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // one request to this node (hop count 0) and its response
  task automatic ring_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                             output logic [15:0] response);
    int waited;
    int responses;
    waited = 0;
    while (ring_beats_out < ring_beats_in || ring_idle < 3) begin
      @(ring_drive);
      waited = waited + 1;
      if (waited > 200) begin
        fail("the ring stays busy");
        finish_run();
      end
    end
    responses = ring_responses;
    ring_beats[ring_beats_in % 64] = {1'b1, 8'h00};
    ring_beats[(ring_beats_in + 1) % 64] = {1'b1, write, 1'b0, address};
    ring_beats[(ring_beats_in + 2) % 64] = {1'b1, data[15:8]};
    ring_beats[(ring_beats_in + 3) % 64] = {1'b1, data[7:0]};
    ring_beats_in = ring_beats_in + 4;
    waited = 0;
    while (ring_responses == responses) begin
      @(ring_drive);
      waited = waited + 1;
      if (waited > 30) begin
        fail($sformatf("no ring response to address %0d", address));
        finish_run();
      end
    end
    response = ring_response_data;
  endtask

  task automatic write_register(input logic [5:0] address, input int value);
    logic [15:0] response;
    ring_access(1'b1, address, 16'(value), response);
  endtask

  task automatic read_register(input logic [5:0] address, output int value);
    logic [15:0] response;
    ring_access(1'b0, address, 16'h0000, response);
    value = response;
  endtask

  task automatic apply_control(input int control);
    write_register(ADDRESS_CTRL, control);
    write_register(ADDRESS_APPLY, 0);
  endtask

  task automatic wait_status(input int mask, input int value, input string what);
    int status;
    int tries;
    tries = 0;
    read_register(ADDRESS_STATUS, status);
    while ((status & mask) != value) begin
      tries = tries + 1;
      if (tries > 40) begin
        fail($sformatf("STATUS stays %b waiting for %s", status[5:0], what));
        finish_run();
      end
      read_register(ADDRESS_STATUS, status);
    end
  endtask

  // each reset low for its shortest time, counted from here
  task automatic release_resets();
    int ring_start;
    ring_start = ring_cycle;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    watch_controls = watch_after_reset;
    while (ring_cycle < ring_start + RESET_CYCLES) begin
      @(ring_drive);
    end
    ring_rst_n = 1'b1;
    watch_ring = watch_after_reset;
    repeat (RESET_CYCLES) begin
      @(ring_drive);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_drive);
  endtask

  task automatic wait_ack(input logic value, input int limit);
    int waited;
    waited = 0;
    while (pwr_iso_ack !== value) begin
      @(clk_drive);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("pwr_iso_ack stays %b", pwr_iso_ack));
        finish_run();
      end
    end
  endtask

  // framer words through the cluster and back through the fec loop
  task automatic run_words(input int count);
    int waited;
    waited = 0;
    framer_budget = framer_sent + count;
    while (framer_seen < framer_budget || loop_out < loop_in) begin
      @(clk_drive);
      waited = waited + 1;
      if (waited > 40 * count + 2000) begin
        fail($sformatf("%0d of %0d framer words returned, %0d of %0d fec words seen", framer_seen, framer_budget,
                       fec_seen, fec_expected_count));
        finish_run();
      end
    end
    if (fec_seen != fec_expected_count) begin
      fail($sformatf("%0d fec words seen, %0d expected", fec_seen, fec_expected_count));
    end
  endtask

  task automatic finish_run();
    $display("cycles %0d, framer words %0d, fec words %0d, cycles with unknown outputs %0d, with unknown flops %0d, with tile chains not 0 %0d",
             cycle, framer_seen, fec_seen, unknown_output_cycles, unknown_flop_cycles, scan_fault_cycles);
    if (errors == 0) begin
      $display("%s PASS", test_name);
    end else begin
      $display("%s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  endtask

  // what the tiles drive from the next edge on, and the phase that the messages name
  task automatic tiles_drive(input logic [TILES-1:0] off, input logic [TILES-1:0] noisy, input string name);
    @(clk_drive);
    tile_off = off;
    tile_noisy = noisy;
    phase = name;
    $display("cycle %0d: %s", cycle, name);
  endtask

  // the overflow count, read over the ring like STATUS, unknown bits kept
  task automatic read_overflow(output logic [15:0] value);
    ring_access(1'b0, ADDRESS_RX_OVERFLOW, 16'h0000, value);
  endtask

  task automatic check_overflow(input logic [15:0] expected);
    logic [15:0] value;
    read_overflow(value);
    if (value !== expected) begin
      fail($sformatf("RX_OVERFLOW reads %h with the clamps set, %h before the tiles went off", value, expected));
    end
  endtask

  // Bypass traffic while the tiles are unpowered: each tile's outputs noisy and then unknown in turn while
  // the others are quiet, then all tiles together. Noise comes first, so that a tile whose clamps do not
  // close shows in the tile chains and the overflow count before its unknowns reach the flops.
  task automatic isolation_test();
    int status;
    int words;
    int tile_words;
    int scan_cycles;
    logic [15:0] overflow;
    words = 200;
    tile_words = 16;
    scan_cycles = 3000;
    if ($value$plusargs("words=%d", words)) begin
    end
    if ($value$plusargs("tile_words=%d", tile_words)) begin
    end
    if ($value$plusargs("scan_cycles=%d", scan_cycles)) begin
    end

`ifdef DM_NETLIST
    // A scan load gives every flop of the top a known start, so any unknown that follows has come in
    // through the tiles' outputs. Constant scan inputs keep the load quick in the simulator.
    scan_en = 1'b1;
    scan_in = '0;
    wait_cycles(scan_cycles);
    scan_en = 1'b0;
    watch_flops = 1'b1;
    $display("cycle %0d: scan load done", cycle);
`else
    fail("the isolation test needs the netlist and its flop list");
    finish_run();
`endif
    watch_outputs = 1'b1;

    release_resets();
    traffic_on = 1'b1;
    wait_ack(1'b0, 200);
    wait_status(STATUS_RELOAD, 0, "the reload after reset");
    apply_control(CTRL_ENABLE | CTRL_BYPASS | CTRL_FORMAT64);
    wait_status(STATUS_ENABLED, STATUS_ENABLED, "the enable");

    // From here on the clamps are set: the tile chains read 0, the overflow count stays as it is, and no
    // flop of the top becomes unknown.
    pwr_iso_req = 1'b1;
    wait_ack(1'b1, 200);
    expect_isolated = 1'b1;
    watch_scan = 1'b1;
    wait_status(STATUS_ACK | STATUS_CLAMPS, STATUS_ACK | STATUS_CLAMPS, "the clamps");
    read_overflow(overflow);
    if ((^overflow) === 1'bx) begin
      fail($sformatf("RX_OVERFLOW reads %h before any tile went off", overflow));
    end
    $display("cycle %0d: clamps set, RX_OVERFLOW %h", cycle, overflow);

    format64 = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      tiles_drive(TILES'(1) << tile, TILES'(1) << tile, $sformatf("tile %0d noise", tile));
      run_words(tile_words);
      check_overflow(overflow);
      tiles_drive(TILES'(1) << tile, '0, $sformatf("tile %0d unknown", tile));
      run_words(tile_words);
      check_overflow(overflow);
    end
    $display("cycle %0d: each tile apart, %0d framer words checked", cycle, framer_seen);

    tiles_drive('1, '0, "all tiles unknown");
    $display("cycle %0d: VDD_DM off", cycle);
    run_words(words);
    $display("cycle %0d: 64QAM bypass, %0d framer words checked", cycle, framer_seen);
    check_overflow(overflow);

    apply_control(CTRL_BYPASS);
    wait_status(STATUS_ENABLED, 0, "the enable to fall");
    format64 = 1'b0;
    apply_control(CTRL_ENABLE | CTRL_BYPASS);
    wait_status(STATUS_ENABLED, STATUS_ENABLED, "the enable");
    run_words(words);
    $display("cycle %0d: 16QAM bypass, %0d framer words checked", cycle, framer_seen);
    check_overflow(overflow);

    tiles_drive('1, '1, "all tiles noise");
    run_words(words);
    $display("cycle %0d: 16QAM bypass, %0d framer words checked", cycle, framer_seen);

    wait_status(STATUS_ACK | STATUS_CLAMPS | STATUS_ENABLED, STATUS_ACK | STATUS_CLAMPS | STATUS_ENABLED,
                "the isolated state");
    wait_cycles(50);
    check_overflow(overflow);
    phase = "";
  endtask

  // control outputs from the first cycle after the shortest reset, through power-up, shaped traffic and a
  // second reset
  task automatic reset_test();
    int traffic_cycles;
    traffic_cycles = 1500;
    if ($value$plusargs("traffic_cycles=%d", traffic_cycles)) begin
    end
    compare_data = 1'b0;
    watch_after_reset = 1'b1;
    release_resets();
    traffic_on = 1'b1;

    wait_ack(1'b0, 200);
    wait_status(STATUS_RELOAD, 0, "the reload after reset");
    apply_control(CTRL_ENABLE);
    wait_status(STATUS_ENABLED, STATUS_ENABLED, "the enable");
    framer_budget = WORDS;
    wait_cycles(traffic_cycles);
    framer_budget = framer_sent;
    $display("cycle %0d: shaped path, %0d framer words in, %0d fec words, %0d framer words out", cycle,
             framer_sent, fec_seen, framer_seen);
    @(clk_drive);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_ack(1'b0, 200);
    wait_status(STATUS_RELOAD, 0, "the reload after the second reset");
    wait_status(STATUS_ENABLED, STATUS_ENABLED, "the enable after the second reset");
    wait_cycles(100);
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end

    // A netlist has no package to compare with, so the widths of its ports are checked instead. The
    // simulator only warns about a port of another width.
    if ($bits(dut.fr_in_data) != BUS_BITS || $bits(dut.fec_out_data) != BUS_BITS
        || $bits(dut.fr_out_data) != BUS_BITS || $bits(dut.fec_in_data) != BUS_BITS) begin
      fail($sformatf("the design's buses are %0d bits wide, the bench's %0d (LANES = %0d)", $bits(dut.fr_in_data),
                     BUS_BITS, LANES));
      finish_run();
    end

    if (test_name == "isolation") begin
      isolation_test();
    end else if (test_name == "reset") begin
      reset_test();
    end else begin
      fail($sformatf("no test %s", test_name));
    end
    finish_run();
  end

  initial begin
    #2000000;
    fail("the run took longer than 2 ms");
    finish_run();
  end

endmodule
