`timescale 1ns/1ps

// Runs the locked top bench, adare_wpc_tb, unchanged with ch_clk at the
// period of +ch_period_ps=N instead of 1176 ps. It is bound into the bench
// and sets the bench's ch_period at time zero and again each time the bench
// sets it back to 1.176 ns, so the bench's quarter-rate step keeps its own
// 4.704 ns. It also measures every ch_clk cycle and fails the run when one
// of 1176 ps slipped through, or when none ran at the new period.
module adare_grade_clock;

  localparam real LOCKED_PERIOD = 1.176;
  localparam real TOLERANCE = 0.002;

  int period_ps = 0;
  real period = 0.0;

  int at_period = 0;
  int at_locked = 0;
  int at_quarter = 0;
  int other = 0;
  real last_rise = -1.0;
  real interval;

  initial begin
    if (!$value$plusargs("ch_period_ps=%d", period_ps) || period_ps < 200) begin
      $display("FAIL grade clock: no ch_clk period, give +ch_period_ps=N");
      $display("BENCH FAIL");
      $finish;
    end
    period = period_ps / 1000.0;
    adare_wpc_tb.ch_period = period;
    $display("grade clock: ch_clk period %0.3f ns in place of %0.3f ns", period, LOCKED_PERIOD);
  end

  always @(adare_wpc_tb.ch_period) begin
    if (period > 0.0 && adare_wpc_tb.ch_period != period && near(adare_wpc_tb.ch_period, LOCKED_PERIOD)) begin
      adare_wpc_tb.ch_period = period;
    end
  end

  // Only whole cycles of a running ch_clk are counted, and the bench's stops
  // fall among the others.
  always @(posedge adare_wpc_tb.ch_clk) begin
    if (last_rise >= 0.0) begin
      interval = $realtime - last_rise;
      if (near(interval, period)) begin
        at_period++;
      end else if (near(interval, LOCKED_PERIOD)) begin
        at_locked++;
      end else if (near(interval, 4.0 * LOCKED_PERIOD)) begin
        at_quarter++;
      end else begin
        other++;
      end
    end
    last_rise = $realtime;
  end

  function automatic bit near(real value, real target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  final begin
    $display("grade clock: ch_clk cycles of %0d ps %0d, of 1176 ps %0d, of 4704 ps %0d, others %0d",
             period_ps, at_period, period_ps == 1176 ? at_period : at_locked, at_quarter, other);
    if (at_period == 0 || (period_ps != 1176 && at_locked > 0)) begin
      $display("FAIL grade clock: ch_clk did not run at %0d ps alone", period_ps);
    end else begin
      $display("PASS grade clock: ch_clk ran at %0d ps", period_ps);
    end
  end

endmodule

bind adare_wpc_tb adare_grade_clock u_grade_clock ();
