// Steady traffic window of the cluster bench: the clock edges at which both FEC ports transfer a word.
// It runs as a second top beside dm_cluster_tb and reads the bench's port signals.
module ir_window;
  timeunit 1ns;
  timeprecision 1ps;

  longint first_ps = -1;
  longint last_ps = -1;
  longint cycles = 0;
  longint start_ps = -1;
  longint end_ps = -1;

  longint window_edges = 0;
  longint window_full = 0;

  // both directions at full rate
  always @(posedge dm_cluster_tb.clk) begin
    automatic longint now_ps = longint'($realtime * 1000.0);
    automatic bit full = dm_cluster_tb.fec_out_valid === 1'b1 && dm_cluster_tb.fec_out_ready === 1'b1
        && dm_cluster_tb.fec_in_valid === 1'b1 && dm_cluster_tb.fec_in_ready === 1'b1;
    if (full) begin
      if (first_ps < 0) first_ps = now_ps;
      last_ps = now_ps;
      cycles++;
    end
    if (start_ps >= 0 && now_ps >= start_ps && now_ps <= end_ps) begin
      window_edges++;
      if (full) window_full++;
    end
  end

  // With a window given (sign-off's power window), the run ends at its end and checks that both ports moved a
  // word at every clock edge inside it.
  initial begin
    if ($value$plusargs("window_start_ps=%d", start_ps) && $value$plusargs("window_end_ps=%d", end_ps)) begin
      #(end_ps / 1000.0);
      if (window_edges == 0 || window_full != window_edges) begin
        $error("%0d of %0d clock edges from %0d to %0d ps are at full rate", window_full, window_edges, start_ps,
               end_ps);
      end
      $display("window ends at %0d ps, %0d edges at full rate", end_ps, window_full);
      $finish;
    end
  end

  final $display("window %0d %0d %0d", first_ps, last_ps, cycles);
endmodule
