`timescale 1ns/1ps

`define DM_REF_SIZES_ONLY
`include "tb/dm_ref_pkg.sv"

// An unpowered tile drives every output unknown, or, where the bench asks for it, known noise that changes
// every cycle. While its supply is on it stands idle in reset, with its outputs low. The bench sets each
// tile apart (dm_isolation_tb.tile_off, tile_noisy, tile_noise), and the model finds its own place from
// its instance name, g_tile[t].u_tile in the RTL and \g_tile[t].u_tile in the netlist.
module dm_tile
  import dm_ref_pkg::TILE_BITS;
(
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [TILE_BITS-1:0] tx_bits_data,
  input  wire                 tx_bits_valid,
  output wire                 tx_bits_ready,
  output wire [TILE_BITS-1:0] tx_amp_data,
  output wire                 tx_amp_valid,
  input  wire                 tx_amp_ready,
  input  wire [TILE_BITS-1:0] rx_amp_data,
  input  wire                 rx_amp_valid,
  output wire                 rx_amp_ready,
  output wire [TILE_BITS-1:0] rx_bits_data,
  output wire                 rx_bits_valid,
  input  wire                 rx_bits_ready,
  input  wire                 cfg_enable,
  input  wire [7:0]           cfg_k,
  input  wire [7:0]           cfg_n,
  input  wire                 cfg_tx_force,
  input  wire                 cfg_rx_force,
  output wire                 stat_rx_overflow,
  input  wire                 scan_en,
  input  wire [3:0]           scan_in,
  output wire [3:0]           scan_out
);

  localparam int OUTPUTS = 2 * TILE_BITS + 5 + 4;

  // the tile's place, -1 (powered) until the name is read
  int index = -1;
  string path;
  string digit;

  initial begin
    path = $sformatf("%m");
    for (int place = 0; place + 7 < path.len(); place++) begin
      if (path.substr(place, place + 6) == "g_tile[") begin
        digit = path.substr(place + 7, place + 7);
        index = digit.atoi();
      end
    end
    if (index < 0) begin
      $display("error: unpowered tile model %s: no g_tile[t] in the name", path);
      $finish;
    end
  end

  wire               off = index >= 0 && dm_isolation_tb.tile_off[index] === 1'b1;
  wire               noisy = index >= 0 && dm_isolation_tb.tile_noisy[index] === 1'b1;
  wire [63:0]        noise = index >= 0 ? dm_isolation_tb.tile_noise[index] : 64'd0;
  wire [OUTPUTS-1:0] level = !off ? {OUTPUTS{1'b0}} : noisy ? noise[OUTPUTS-1:0] : {OUTPUTS{1'bx}};

  assign {scan_out, stat_rx_overflow, rx_bits_valid, rx_bits_data, rx_amp_ready, tx_amp_valid, tx_amp_data,
          tx_bits_ready} = level;

endmodule
