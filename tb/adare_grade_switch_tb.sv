`timescale 1ns/1ps

// The 50 eng_clk mux switches of adare_switch_tb, with the ch_clk period
// taken from +ch_period_ps=N instead of 1176 ps. It is compiled after
// adare_switch_tb.sv and takes that file's phase record, monitors and binds.
// At periods near sys_clk's the lane period no longer tells the two sources
// apart, so each switch is also judged by the mux's gated clocks: from 10 to
// 20 ns after the select edge the selected gate must pass every cycle but
// one and the other gate nothing. Their nets come from the netlist, as
// SYS_GATE_CLOCK and CH_GATE_CLOCK in switch_gates.svh.
`ifndef SELECT_FLOP
`include "switch_flops.svh"
`endif
`include "switch_gates.svh"

module adare_grade_switch_tb;

  import adare_switch_record::*;

  localparam realtime SYS_HIGH = 470ps;
  localparam realtime SYS_LOW = 471ps;
  localparam realtime LIMIT = 450ps;
  localparam realtime SETTLE = 20ns;
  localparam realtime QUIET = 10ns;
  localparam realtime PERIOD_TOLERANCE = 20ps;
  localparam realtime LAUNCH = 50ps;
  localparam int PHASE_BINS = 12;

  logic sys_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic sys_rst_n;
  logic ch_rst_n;
  logic scan_en = 1'b0;

  adare_wpc dut (
    .sys_clk(sys_clk),
    .ch_clk(ch_clk),
    .scan_clk(1'b0),
    .sys_rst_n(sys_rst_n),
    .ch_rst_n(ch_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(),
    .reg_err(),
    .reg_rdata(),
    .reg_irq(),
    .nrz_data(4'h0),
    .nrz_gate(1'b0),
    .adc_sample(24'h0),
    .adc_phase(4'h0),
    .adc_valid(1'b0),
    .wr_trans(),
    .wr_code(),
    .wr_gate(),
    .test_mode(1'b0),
    .scan_en(scan_en),
    .scan_in(20'h0),
    .scan_out()
  );

  // ch_clk from a random offset, an odd period split as sys_clk's is
  int period_ps = 0;
  realtime ch_period;
  realtime ch_high;
  realtime ch_low;
  realtime ch_offset;
  realtime ch_slip = 0;
  realtime last_ch_rise = 0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("ch_period_ps=%d", period_ps) || period_ps < 200) begin
      $fatal(1, "FAIL switch: no ch_clk period, give +ch_period_ps=N");
    end
    ch_period = period_ps * 1ps;
    ch_high = (period_ps / 2) * 1ps;
    ch_low = ch_period - ch_high;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ch_offset = $urandom_range(period_ps) * 1ps;
    forever begin
      #SYS_LOW sys_clk = 1'b1;
      #SYS_HIGH sys_clk = 1'b0;
    end
  end

  initial begin
    realtime slip_now;
    #1ps;
    #(ch_offset);
    forever begin
      ch_clk = 1'b1;
      last_ch_rise = $realtime;
      #(ch_high) ch_clk = 1'b0;
      slip_now = ch_slip;
      ch_slip = 0;
      #(ch_low + slip_now);
    end
  end

  realtime lane_rise = 0;
  realtime lane_period = 0;
  always @(posedge dut.u_lane0.eng_clk) begin
    lane_period = $realtime - lane_rise;
    lane_rise = $realtime;
  end

  // pulses of each gated clock
  int sys_gate_pulses = 0;
  int ch_gate_pulses = 0;
  always @(posedge `SYS_GATE_CLOCK) sys_gate_pulses++;
  always @(posedge `CH_GATE_CLOCK) ch_gate_pulses++;

  function automatic bit near(realtime value, realtime target);
    return value + PERIOD_TOLERANCE >= target && value <= target + PERIOD_TOLERANCE;
  endfunction

  int switches = 50;
  bit select = 1'b0;

  initial begin
    automatic int verified = 0;
    automatic int wrong_gate = 0;
    realtime phase;
    int sys_before;
    int ch_before;
    int sys_quiet;
    int ch_quiet;
    bit phase_bins [PHASE_BINS];

    void'($value$plusargs("switches=%d", switches));

    // resets with every flop in functional mode
    #1ps;
    sys_rst_n = 1'b0;
    ch_rst_n = 1'b0;
    #(50 * (SYS_HIGH + SYS_LOW));
    ch_rst_n = 1'b1;
    #(5 * (SYS_HIGH + SYS_LOW));
    sys_rst_n = 1'b1;
    #(40 * (SYS_HIGH + SYS_LOW));

    force `FORCE_FLOP .SE = 1'b0;
    force `FORCE_FLOP .D = 1'b0;
    force `SELECT_FLOP .SE = 1'b0;
    force `SELECT_FLOP .D = 1'b0;
    scan_en = 1'b1;
    ch_before = ch_gate_pulses;
    #(20 * (SYS_HIGH + SYS_LOW));
    if (!near(lane_period, SYS_HIGH + SYS_LOW) || ch_gate_pulses != ch_before) begin
      $error("FAIL switch: lane 0 runs at a period of %0.0f ps before the first switch, %0d ch_clk gate pulses",
             lane_period * 1e3, ch_gate_pulses - ch_before);
    end
    armed = 1'b1;

    // At equal periods the select edges would all meet ch_clk at one phase,
    // so a low phase of ch_clk is first stretched by up to a period. A longer
    // cycle is within the speed grade.
    for (int i = 0; i < switches; i++) begin
      ch_slip = $urandom_range(period_ps - 1) * 1ps;
      repeat ($urandom_range(15)) @(posedge sys_clk);
      #(LAUNCH);
      select = !select;
      force `SELECT_FLOP .D = select;
      @(posedge sys_clk);
      phase = $realtime - last_ch_rise;
      phase_bins[int'(phase / ch_period * PHASE_BINS) % PHASE_BINS] = 1'b1;
      #(SETTLE - QUIET);
      sys_before = sys_gate_pulses;
      ch_before = ch_gate_pulses;
      #(QUIET);
      sys_quiet = sys_gate_pulses - sys_before;
      ch_quiet = ch_gate_pulses - ch_before;
      if (select ? (ch_quiet < int'(QUIET / ch_period) - 1 || sys_quiet != 0)
                 : (sys_quiet < int'(QUIET / (SYS_HIGH + SYS_LOW)) - 1 || ch_quiet != 0)) begin
        wrong_gate++;
      end else if (near(lane_period, select ? ch_period : SYS_HIGH + SYS_LOW)) begin
        verified++;
      end
      $display("switch %2d at %0.3f ns to %s, select edge %4.0f ps after a ch_clk rise, lane 0 period %4.0f ps, gate pulses sys %0d ch %0d",
               i, $realtime - SETTLE, select ? "ch_clk " : "sys_clk", phase * 1e3, lane_period * 1e3, sys_quiet, ch_quiet);
    end
    armed = 1'b0;
    $display("select edges fell in %0d of %0d equal parts of the ch_clk period", phase_bins.sum() with (int'(item)),
             PHASE_BINS);

    $display("lane clock pins: %0d watched, shortest high %0.1f ps at %s, shortest low %0.1f ps at %s",
             pins.sinks, pins.shortest_high * 1e3, pins.high_at, pins.shortest_low * 1e3, pins.low_at);
    $display("lane leaf flops: %0d watched, shortest high %0.1f ps at %s, shortest low %0.1f ps at %s",
             leaves.sinks, leaves.shortest_high * 1e3, leaves.high_at, leaves.shortest_low * 1e3, leaves.low_at);
    if (pins.unknown + leaves.unknown > 0) begin
      $display("unknown eng_clk: %0d edges, such as at %s", pins.unknown + leaves.unknown,
               pins.unknown > 0 ? pins.unknown_at : leaves.unknown_at);
    end
    if (pins.sinks != 8 || leaves.sinks == 0) begin
      $error("FAIL switch: %0d lane pins and %0d leaf flops watched", pins.sinks, leaves.sinks);
    end else if (wrong_gate > 0) begin
      $error("FAIL switch: after %0d of %0d switches the mux's gates did not pass the selected clock alone",
             wrong_gate, switches);
    end else if (verified != switches) begin
      $error("FAIL switch: %0d of %0d switches reached the new source at lane 0", verified, switches);
    end else if (pins.unknown + leaves.unknown > 0) begin
      $error("FAIL switch: eng_clk unknown in a lane");
    end else if (pins.shortest_high < LIMIT || pins.shortest_low < LIMIT ||
                 leaves.shortest_high < LIMIT || leaves.shortest_low < LIMIT) begin
      $error("FAIL switch: shortest phase %0.1f ps against %0.0f ps, ch_clk %0d ps", min_phase() * 1e3, LIMIT * 1e3,
             period_ps);
    end else begin
      $display("PASS switch: %0d switches, shortest eng_clk phase %0.1f ps in the lanes (limit %0.0f ps), ch_clk %0d ps",
               switches, min_phase() * 1e3, LIMIT * 1e3, period_ps);
    end
    $finish;
  end

  function automatic realtime min_phase();
    realtime phases[4] = '{pins.shortest_high, pins.shortest_low, leaves.shortest_high, leaves.shortest_low};
    realtime shortest = phases[0];
    foreach (phases[i]) begin
      shortest = phases[i] < shortest ? phases[i] : shortest;
    end
    return shortest;
  endfunction

endmodule
