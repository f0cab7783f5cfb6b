`timescale 1ns/1ps

// shortest eng_clk phases in the lanes, over the run and over one trial
package adare_return_record;

  typedef struct {
    realtime length;
    bit high;
    string path;
  } phase_t;

  bit armed = 1'b0;
  int unsigned pins = 0;
  int unsigned leaves = 0;
  int unsigned unknown = 0;
  string unknown_at = "";
  phase_t run_shortest = '{1e9, 1'b0, ""};
  phase_t trial_shortest = '{1e9, 1'b0, ""};

  function automatic bit inside_lane(string path);
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == ".u_lane") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note(bit high, realtime length, string path);
    if (length < trial_shortest.length) begin
      trial_shortest = '{length, high, path};
    end
    if (length < run_shortest.length) begin
      run_shortest = '{length, high, path};
    end
  endfunction

  function automatic void new_trial();
    trial_shortest = '{1e9, 1'b0, ""};
  endfunction

endpackage

module adare_return_monitor #(
  parameter bit PIN = 1'b0
) (
  input wire clk
);

  import adare_return_record::*;

  bit watched;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime length;

  initial begin
    watched = inside_lane($sformatf("%m"));
    if (watched && PIN) begin
      pins++;
    end else if (watched) begin
      leaves++;
    end
  end

  // The path is formatted only for a new shortest phase of the trial,
  // since every leaf flop runs this on each edge.
  always @(clk) begin
    if (watched) begin
      if (clk === 1'b1) begin
        length = $realtime - last_fall;
        if (armed && last_fall > 0 && length < trial_shortest.length) begin
          note(1'b0, length, $sformatf("%m"));
        end
        last_rise = $realtime;
      end else if (clk === 1'b0) begin
        length = $realtime - last_rise;
        if (armed && last_rise > 0 && length < trial_shortest.length) begin
          note(1'b1, length, $sformatf("%m"));
        end
        last_fall = $realtime;
      end else if (armed) begin
        unknown++;
        unknown_at = $sformatf("%m");
      end
    end
  end

endmodule

// every lane clock pin and every flop cell that a lane uses
bind adare_lane adare_return_monitor #(.PIN(1'b1)) u_return_pin (.clk(eng_clk));
`define RETURN_LEAF(cell) bind cell adare_return_monitor u_return_leaf (.clk(CLK));
`RETURN_LEAF(SDFHx1_ASAP7_75t_L)
`RETURN_LEAF(SDFHx2_ASAP7_75t_L)
`RETURN_LEAF(SDFHx3_ASAP7_75t_L)
`RETURN_LEAF(SDFHx4_ASAP7_75t_L)
`RETURN_LEAF(SDFHx1_ASAP7_75t_SL)
`RETURN_LEAF(SDFHx2_ASAP7_75t_SL)
`RETURN_LEAF(SDFHx3_ASAP7_75t_SL)
`RETURN_LEAF(SDFHx4_ASAP7_75t_SL)
`RETURN_LEAF(SDFHx1_ASAP7_75t_R)
`RETURN_LEAF(SDFHx2_ASAP7_75t_R)
`RETURN_LEAF(SDFHx3_ASAP7_75t_R)
`RETURN_LEAF(SDFHx4_ASAP7_75t_R)
`RETURN_LEAF(DFFHQNx1_ASAP7_75t_L)
`RETURN_LEAF(DFFHQNx2_ASAP7_75t_L)
`RETURN_LEAF(DFFHQNx3_ASAP7_75t_L)

// Forced switches to sys_clk while ch_clk is stopped, by FORCE_SYS or by
// sys_rst_n, with ch_clk coming back at a random moment of the mux's clear.
// scan_en is held at 1 once the resets are over, so that every clock gate
// passes its clock. The select and force registers take each new value at a
// sys_clk edge as firmware's write would, forced onto the node behind their
// D and scan multiplexer (int_fwire_d in the kit's models, which holds the
// inverse of D). A force on the SE or D pin would spread over the whole net
// in a run without delays, and SE is scan_en's. A new value is forced at
// sys_clk's falling edge, so that the register takes it at the next rising
// edge whatever the clock tree's insertion. At 941 ps the lane period does
// not tell ch_clk from sys_clk, so the source is also judged by the mux's
// gated clocks, SYS_GATE_CLOCK and CH_GATE_CLOCK in switch_gates.svh.
`include "switch_flops.svh"
`include "switch_gates.svh"

module adare_switch_return_tb;

  import adare_return_record::*;

  localparam realtime SYS_HIGH = 470ps;
  localparam realtime SYS_LOW = 471ps;
  localparam realtime SYS_PERIOD = SYS_HIGH + SYS_LOW;
  localparam int SYS_PERIOD_PS = 941;
  localparam realtime LIMIT = 450ps;
  localparam realtime PERIOD_TOLERANCE = 20ps;
  localparam realtime LAUNCH = 50ps;

  // sys_clk edges after the request, counted from the edge at which the mux
  // first sees it
  localparam int ENABLE_CLEAR_EDGE = 24;
  localparam int GATE_CLEAR_EDGE = 32;
  localparam int RETURN_SPAN = 40;
  localparam int NEAR_SPAN_PS = 1412;
  localparam int ABSENT_CYCLES = 25;
  localparam int HOLD_SHORTEST = 32;
  localparam int HOLD_LONGEST = 60;
  localparam int CHECK_EDGE = 44;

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

  realtime sys_edge = 0;

  initial begin
    forever begin
      #SYS_LOW sys_clk = 1'b1;
      sys_edge = $realtime;
      #SYS_HIGH sys_clk = 1'b0;
    end
  end

  // ch_clk, stopped at a level on request and started again at set times
  realtime ch_high = 588ps;
  realtime ch_low = 588ps;
  bit ch_hold = 1'b0;
  bit ch_hold_high;
  bit ch_stopped = 1'b0;
  realtime ch_start;
  realtime ch_return_rise;
  realtime first_rise;

  initial begin
    #1ps;
    #(ch_start);
    forever begin
      ch_clk = 1'b1;
      if (ch_stopped) begin
        first_rise = $realtime;
        ch_stopped = 1'b0;
      end
      #(ch_high);
      if (ch_hold && ch_hold_high) begin
        ch_stopped = 1'b1;
        wait (!ch_hold);
        #(ch_return_rise - ch_low - $realtime);
      end
      ch_clk = 1'b0;
      #(ch_low);
      if (ch_hold && !ch_hold_high) begin
        ch_stopped = 1'b1;
        wait (!ch_hold);
        #(ch_return_rise - $realtime);
      end
    end
  end

  // period at lane 0's clock pin, from its last two rising edges
  realtime lane_rise = 0;
  realtime lane_period = 0;
  always @(posedge dut.u_lane0.eng_clk) begin
    lane_period = $realtime - lane_rise;
    lane_rise = $realtime;
  end

  // last pulse of each gated clock
  realtime sys_gate_rise = 0;
  realtime ch_gate_rise = 0;
  always @(posedge `SYS_GATE_CLOCK) sys_gate_rise = $realtime;
  always @(posedge `CH_GATE_CLOCK) ch_gate_rise = $realtime;

  function automatic bit near(realtime value, realtime target);
    return value + PERIOD_TOLERANCE >= target && value <= target + PERIOD_TOLERANCE;
  endfunction

  function automatic bit lane_runs_at(realtime period);
    return near(lane_period, period) && $realtime - lane_rise < 2 * period + SYS_PERIOD;
  endfunction

  // the lane at the source's period, the source's gate passing its last
  // cycle and the other gate quiet for longer than a cycle of its own
  function automatic bit on_ch_clk(realtime period);
    return lane_runs_at(period) && $realtime - ch_gate_rise < period + SYS_PERIOD
           && $realtime - sys_gate_rise > 8 * SYS_PERIOD;
  endfunction

  function automatic bit on_sys_clk(realtime period);
    return lane_runs_at(SYS_PERIOD) && $realtime - sys_gate_rise < 2 * SYS_PERIOD
           && $realtime - ch_gate_rise > period + SYS_PERIOD;
  endfunction

  // The first rising edge of the returning ch_clk lands anywhere in the
  // first 40 cycles after the request in one trial of three, and within
  // 1.5 cycles of the enable clear or of the clear gate in the others,
  // before and after the edge in turn.
  // +return_from_ps and +return_to_ps narrow every trial to one span, to map
  // where a mux cuts a phase.
  int unsigned return_from_ps = 0;
  int unsigned return_to_ps = 0;

  function automatic int unsigned draw_offset_ps(int trial, int unsigned earliest_ps);
    int unsigned low_ps;
    int unsigned high_ps;
    case (return_to_ps > 0 ? 3 : trial % 3)
      3: begin
        low_ps = return_from_ps;
        high_ps = return_to_ps;
      end
      0: begin
        low_ps = 0;
        high_ps = RETURN_SPAN * SYS_PERIOD_PS;
      end
      1: begin
        low_ps = ENABLE_CLEAR_EDGE * SYS_PERIOD_PS - ((trial / 3) % 2 == 0 ? NEAR_SPAN_PS : 0);
        high_ps = low_ps + NEAR_SPAN_PS;
      end
      default: begin
        low_ps = GATE_CLEAR_EDGE * SYS_PERIOD_PS - ((trial / 3) % 2 == 0 ? NEAR_SPAN_PS : 0);
        high_ps = low_ps + NEAR_SPAN_PS;
      end
    endcase
    low_ps = low_ps < earliest_ps ? earliest_ps : low_ps;
    return $urandom_range(high_ps, low_ps);
  endfunction

  // ch_clk periods: 941 and 1176 ps in turn, and a slower one in every fifth trial
  function automatic int unsigned draw_period_ps(int trial);
    if (trial % 5 == 4) begin
      return $urandom_range(9410, 1412);
    end
    return trial % 2 == 0 ? 941 : 1176;
  endfunction

  // held on the registers by the forces below, so they live with the module
  bit select = 1'b0;
  bit force_sys = 1'b0;

  realtime clear_end;

  int trials = 24;
  int failures = 0;
  int not_on_sys = 0;
  int not_on_ch = 0;
  int cut = 0;
  string cut_offsets = "";

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ch_start = $urandom_range(1176) * 1ps;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("return_from_ps=%d", return_from_ps));
    void'($value$plusargs("return_to_ps=%d", return_to_ps));

    // resets with every flop in functional mode
    #1ps;
    sys_rst_n = 1'b0;
    ch_rst_n = 1'b0;
    #(50 * SYS_PERIOD);
    ch_rst_n = 1'b1;
    #(5 * SYS_PERIOD);
    sys_rst_n = 1'b1;
    #(40 * SYS_PERIOD);

    force `SELECT_FLOP .int_fwire_d = !select;
    force `FORCE_FLOP .int_fwire_d = !force_sys;
    scan_en = 1'b1;
    #(20 * SYS_PERIOD);
    if (!on_sys_clk(SYS_PERIOD)) begin
      $display("FAIL switch return: lane 0 runs at a period of %0.0f ps before the first trial, not from sys_clk",
               lane_period * 1e3);
      failures++;
    end
    armed = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      run_trial(trial);
    end
    armed = 1'b0;

    $display("lane clock pins: %0d watched, lane leaf flops: %0d watched", pins, leaves);
    $display("shortest eng_clk phase: %s %0.1f ps at %s", run_shortest.high ? "high" : "low",
             run_shortest.length * 1e3, run_shortest.path);
    if (pins != 8 || leaves == 0) begin
      $display("FAIL switch return: %0d lane pins and %0d leaf flops watched", pins, leaves);
      failures++;
    end
    if (not_on_ch > 0) begin
      $display("FAIL switch return: %0d of %0d trials did not reach ch_clk before the stop", not_on_ch, trials);
      failures++;
    end
    if (not_on_sys > 0) begin
      $display("FAIL switch return: %0d of %0d trials did not end on sys_clk", not_on_sys, trials);
      failures++;
    end
    if (unknown > 0) begin
      $display("FAIL switch return: eng_clk unknown in a lane on %0d edges, such as at %s", unknown, unknown_at);
      failures++;
    end
    if (run_shortest.length < LIMIT) begin
      $display("FAIL switch return: shortest phase %0.1f ps against %0.0f ps, in %0d trials, first rises at%s",
               run_shortest.length * 1e3, LIMIT * 1e3, cut, cut_offsets);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS switch return: %0d trials, shortest eng_clk phase %0.1f ps in the lanes (limit %0.0f ps)",
               trials, run_shortest.length * 1e3, LIMIT * 1e3);
    end else begin
      $error("switch return: %0d failures", failures);
    end
    $finish;
  end

  task automatic run_trial(int trial);
    bit by_reset = trial % 2 == 1;
    bit stop_high = (trial / 2) % 2 == 1;
    int unsigned period_ps = draw_period_ps(trial);
    int unsigned hold = $urandom_range(HOLD_LONGEST, HOLD_SHORTEST);
    int unsigned offset_ps;
    int unsigned earliest_ps;
    realtime period = period_ps * 1ps;
    realtime select_edge;
    realtime request_edge;
    realtime offset;
    realtime waited = 0;
    bit on_ch;
    bit on_sys;

    new_trial();
    ch_high = (period_ps / 2) * 1ps;
    ch_low = period - ch_high;

    // onto ch_clk at a random sys_clk edge
    repeat ($urandom_range(8, 1)) @(negedge sys_clk);
    set_register(1'b1, 1'b0);
    @(posedge sys_clk);
    select_edge = $realtime;
    while (!on_ch_clk(period) && waited < 12 * period + 30 * SYS_PERIOD) begin
      @(posedge sys_clk);
      waited += SYS_PERIOD;
    end
    on_ch = on_ch_clk(period);
    if (!on_ch) begin
      not_on_ch++;
    end

    // ch_clk stops after a few more cycles, then counts as absent
    #($urandom_range(3 * period_ps) * 1ps);
    ch_hold_high = stop_high;
    ch_hold = 1'b1;
    wait (ch_stopped);
    repeat (ABSENT_CYCLES + $urandom_range(7)) @(posedge sys_clk);

    // The reset synchronizer passes sys_rst_n at once, so the mux sees a
    // reset at the edge after the one it follows.
    if (by_reset) begin
      #(LAUNCH);
      set_register(1'b0, 1'b0);
      sys_rst_n = 1'b0;
      request_edge = $realtime - LAUNCH;
    end else begin
      @(negedge sys_clk);
      set_register(1'b0, 1'b1);
      @(posedge sys_clk);
      request_edge = $realtime;
    end

    // ch_clk comes back, its first rising edge at the drawn offset
    earliest_ps = int'(($realtime - request_edge) * 1e3) + 1 + (stop_high ? int'(ch_low * 1e3) : 0);
    offset_ps = draw_offset_ps(trial, earliest_ps);
    ch_return_rise = request_edge + offset_ps * 1ps;
    ch_hold = 1'b0;

    // The sys_clk side starts only after the clear gate closes, so a hold
    // shorter than 44 cycles is released before the lane's period is read.
    for (int edge_count = 1; edge_count <= (hold > CHECK_EDGE ? hold : CHECK_EDGE); edge_count++) begin
      @(posedge sys_clk);
      if (edge_count == hold && hold < CHECK_EDGE) begin
        release_request(by_reset);
      end
    end
    #(LAUNCH);
    offset = first_rise - request_edge;
    on_sys = on_sys_clk(period);
    if (!on_sys) begin
      not_on_sys++;
    end
    if (hold >= CHECK_EDGE) begin
      release_request(by_reset);
    end
    if (trial_shortest.length < LIMIT) begin
      cut++;
      cut_offsets = {cut_offsets, $sformatf(" %0.3f ns", offset)};
    end

    $display("%s%s%s",
             $sformatf("trial %2d: select at %8.3f ns, %s at %8.3f ns, ch_clk %4d ps stopped %s, ", trial,
                       select_edge, by_reset ? "sys_rst_n" : "FORCE_SYS", request_edge, period_ps,
                       stop_high ? "high" : "low "),
             $sformatf("first rise %6.3f ns after (edge %5.2f), held %2d cycles, clear ends at %8.3f ns, ",
                       offset, offset / SYS_PERIOD, hold, clear_end),
             $sformatf("shortest phase %s %6.1f ps%s, lane 0 period %4.0f ps%s%s", trial_shortest.high ? "high" : "low ",
                       trial_shortest.length * 1e3, trial_shortest.length < LIMIT ? " CUT" : "", lane_period * 1e3,
                       on_ch ? "" : ", never on ch_clk", on_sys ? "" : ", not on sys_clk"));
    if (trial_shortest.length < LIMIT) begin
      $display("  shortest at %s", trial_shortest.path);
    end

    // the force or reset lets go before the next trial
    repeat (6) @(posedge sys_clk);
  endtask

  // The mux's clear ends two sys_clk edges after FORCE_SYS falls, and
  // three after sys_rst_n rises.
  task automatic release_request(bit by_reset);
    if (by_reset) begin
      #(LAUNCH);
      sys_rst_n = 1'b1;
      clear_end = sys_edge + 3 * SYS_PERIOD;
    end else begin
      @(negedge sys_clk);
      set_register(1'b0, 1'b0);
      clear_end = sys_edge + 2 * SYS_PERIOD;
    end
  endtask

  // the CLOCK_CTRL write of ENG_SEL and FORCE_SYS, taken at the next sys_clk edge
  task automatic set_register(bit select_value, bit force_value);
    select = select_value;
    force_sys = force_value;
  endtask

endmodule
