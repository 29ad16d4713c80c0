// Full-rate window of the cluster bench's workload run, and the top level's ports at work.
// It runs as a second top beside dm_cluster_tb and reads the bench's own record of transfers. The window is the
// one in which the bench measures one amplitude per lane and cycle each way: from three symbols (3n cycles)
// after the first FEC output word for 1024 cycles. The bench's cycle count rises at each rising clock edge, the first at half a period.
// With +ports_vcd=FILE it also writes the top level's ports for the whole run, as synthesis reads activity.
module dm_cluster_power_window;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_CYCLES = 1024;

  string vcd_file;

  initial begin
    if ($value$plusargs("ports_vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, dm_cluster_tb.dut);
    end
  end

  final begin
    real period_ns;
    int first;
    period_ns = dm_cluster_tb.period_ns;
    if (dm_cluster_tb.current == null || dm_cluster_tb.current.fec_out_cycle.size() == 0) begin
      $display("power window: no FEC output word");
    end else begin
      first = dm_cluster_tb.current.fec_out_cycle[0] + 3 * dm_cluster_tb.current.n;
      $display("power window %0.3f %0.3f ns, cycles %0d to %0d", (first - 0.5) * period_ns,
               (first + WINDOW_CYCLES - 0.5) * period_ns, first, first + WINDOW_CYCLES);
    end
  end
endmodule
