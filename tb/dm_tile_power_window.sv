// Full-rate window of the tile bench's workload run, and the tile's ports at work.
// It runs as a second top beside dm_tile_tb and reads the bench's own record of transfers. The window is the
// one in which the bench measures one word a cycle each way: from 200 cycles after the first transmit word
// for 1400 cycles. The bench's cycle count rises at each rising clock edge, the first at half a period.
// With +ports_vcd=FILE it also writes the tile's ports for the whole run, as synthesis reads activity.
module dm_tile_power_window;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 200;
  localparam int WINDOW_CYCLES = 1400;

  string vcd_file;

  initial begin
    if ($value$plusargs("ports_vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, dm_tile_tb.dut);
    end
  end

  final begin
    real period_ns;
    int first;
    period_ns = dm_tile_tb.period_ns;
    if (dm_tile_tb.tx_out_cycle.size() == 0) begin
      $display("power window: no transmit word");
    end else begin
      first = dm_tile_tb.tx_out_cycle[0] + SETTLE_CYCLES;
      $display("power window %0.3f %0.3f ns, cycles %0d to %0d", (first - 0.5) * period_ns,
               (first + WINDOW_CYCLES - 0.5) * period_ns, first, first + WINDOW_CYCLES);
    end
  end
endmodule
