`timescale 1ns/1ps

// Runs the locked top bench, adare_wpc_tb, as it is, and with +ch_period_ps=N
// runs its ch_clk at that period in place of 1176 ps, so that the power
// workload drives ch_clk at the period that the layout is timed for. The
// period is set at time zero and again each time the bench sets it back to
// 1.176 ns; without the plusarg every run is the locked bench's own.
module adare_workload_tb;

  int period_ps = 0;
  real period = 0.0;

  adare_wpc_tb u_bench ();

  initial begin
    if ($value$plusargs("ch_period_ps=%d", period_ps)) begin
      period = period_ps / 1000.0;
      u_bench.ch_period = period;
    end
  end

  always @(u_bench.ch_period) begin
    if (period > 0.0 && u_bench.ch_period > 1.175 && u_bench.ch_period < 1.177) begin
      u_bench.ch_period = period;
    end
  end

endmodule
