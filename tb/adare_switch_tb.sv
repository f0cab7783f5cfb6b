`timescale 1ns/1ps

// shortest eng_clk phases seen in the lanes
package adare_switch_record;

  typedef struct {
    int unsigned sinks;
    realtime shortest_high;
    realtime shortest_low;
    string high_at;
    string low_at;
    int unsigned unknown;
    string unknown_at;
  } record_t;

  bit armed = 1'b0;
  record_t pins = '{0, 1e9, 1e9, "", "", 0, ""};
  record_t leaves = '{0, 1e9, 1e9, "", "", 0, ""};

  function automatic bit inside_lane(string path);
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == ".u_lane") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note(ref record_t record, input bit high, input realtime length, input string path);
    if (high && length < record.shortest_high) begin
      record.shortest_high = length;
      record.high_at = path;
    end
    if (!high && length < record.shortest_low) begin
      record.shortest_low = length;
      record.low_at = path;
    end
  endfunction

endpackage

module adare_phase_monitor #(
  parameter bit PIN = 1'b0
) (
  input wire clk
);

  import adare_switch_record::*;

  bit watched;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime length;

  initial begin
    watched = inside_lane($sformatf("%m"));
    if (watched && PIN) begin
      pins.sinks++;
    end else if (watched) begin
      leaves.sinks++;
    end
  end

  // The path is formatted only for a new shortest phase, since every leaf
  // flop runs this on each edge.
  always @(clk) begin
    if (watched) begin
      if (clk === 1'b1) begin
        length = $realtime - last_fall;
        if (armed && last_fall > 0 && length < (PIN ? pins.shortest_low : leaves.shortest_low)) begin
          if (PIN) note(pins, 1'b0, length, $sformatf("%m"));
          else note(leaves, 1'b0, length, $sformatf("%m"));
        end
        last_rise = $realtime;
      end else if (clk === 1'b0) begin
        length = $realtime - last_rise;
        if (armed && last_rise > 0 && length < (PIN ? pins.shortest_high : leaves.shortest_high)) begin
          if (PIN) note(pins, 1'b1, length, $sformatf("%m"));
          else note(leaves, 1'b1, length, $sformatf("%m"));
        end
        last_fall = $realtime;
      end else if (armed) begin
        if (PIN) begin
          pins.unknown++;
          pins.unknown_at = $sformatf("%m");
        end else begin
          leaves.unknown++;
          leaves.unknown_at = $sformatf("%m");
        end
      end
    end
  end

endmodule

// every lane clock pin and every flop cell that a lane uses
bind adare_lane adare_phase_monitor #(.PIN(1'b1)) u_pin_monitor (.clk(eng_clk));
`define LEAF_MONITOR(cell) bind cell adare_phase_monitor u_leaf_monitor (.clk(CLK));
`LEAF_MONITOR(SDFHx1_ASAP7_75t_L)
`LEAF_MONITOR(SDFHx2_ASAP7_75t_L)
`LEAF_MONITOR(SDFHx3_ASAP7_75t_L)
`LEAF_MONITOR(SDFHx4_ASAP7_75t_L)
`LEAF_MONITOR(SDFHx1_ASAP7_75t_SL)
`LEAF_MONITOR(SDFHx2_ASAP7_75t_SL)
`LEAF_MONITOR(SDFHx3_ASAP7_75t_SL)
`LEAF_MONITOR(SDFHx4_ASAP7_75t_SL)
`LEAF_MONITOR(SDFHx1_ASAP7_75t_R)
`LEAF_MONITOR(SDFHx2_ASAP7_75t_R)
`LEAF_MONITOR(SDFHx3_ASAP7_75t_R)
`LEAF_MONITOR(SDFHx4_ASAP7_75t_R)
`LEAF_MONITOR(DFFHQNx1_ASAP7_75t_L)
`LEAF_MONITOR(DFFHQNx2_ASAP7_75t_L)
`LEAF_MONITOR(DFFHQNx3_ASAP7_75t_L)

// 50 switches of the glitch-free mux at random phase, on a netlist with the
// delays of one corner. scan_en is held at 1 once the resets are over, so
// that every clock gate passes its clock and every leaf flop is seen. The
// register port cannot write ENG_SEL then, since its flops shift, so the
// select register is given its D input with its scan enable forced low,
// and takes each new select at a sys_clk edge as firmware's write would.
// The names of the select and force registers come from the netlist, as
// SELECT_FLOP and FORCE_FLOP in switch_flops.svh.
`include "switch_flops.svh"

module adare_switch_tb;

  import adare_switch_record::*;

  localparam realtime SYS_HIGH = 470ps;
  localparam realtime SYS_LOW = 471ps;
  localparam realtime CH_HALF = 588ps;
  localparam realtime LIMIT = 450ps;
  localparam realtime SETTLE = 20ns;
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

  // clocks, ch_clk from a random offset
  realtime ch_offset;
  realtime last_ch_rise = 0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ch_offset = $urandom_range(1176) * 1ps;
    forever begin
      #SYS_LOW sys_clk = 1'b1;
      #SYS_HIGH sys_clk = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(ch_offset);
    forever begin
      ch_clk = 1'b1;
      last_ch_rise = $realtime;
      #CH_HALF ch_clk = 1'b0;
      #CH_HALF;
    end
  end

  // period at lane 0's clock pin, from its last two rising edges
  realtime lane_rise = 0;
  realtime lane_period = 0;
  always @(posedge dut.u_lane0.eng_clk) begin
    lane_period = $realtime - lane_rise;
    lane_rise = $realtime;
  end

  function automatic bit near(realtime value, realtime target);
    return value + PERIOD_TOLERANCE >= target && value <= target + PERIOD_TOLERANCE;
  endfunction

  // 50 switches, fewer with +switches=N while a bench change is tried
  int switches = 50;

  // forced onto the select register's D input, so it lives with the module
  bit select = 1'b0;

  initial begin
    automatic int verified = 0;
    realtime phase;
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
    #(20 * (SYS_HIGH + SYS_LOW));
    if (!near(lane_period, SYS_HIGH + SYS_LOW)) begin
      $error("FAIL switch: lane 0 runs at a period of %0.0f ps before the first switch, not from sys_clk", lane_period * 1e3);
    end
    armed = 1'b1;

    // The select register takes the new select at a sys_clk edge chosen at
    // random among the next 16, so that ch_clk stands at a random phase.
    for (int i = 0; i < switches; i++) begin
      repeat ($urandom_range(15)) @(posedge sys_clk);
      #(LAUNCH);
      select = !select;
      force `SELECT_FLOP .D = select;
      @(posedge sys_clk);
      phase = $realtime - last_ch_rise;
      phase_bins[int'(phase / (2 * CH_HALF) * PHASE_BINS) % PHASE_BINS] = 1'b1;
      #(SETTLE);
      if (near(lane_period, select ? 2 * CH_HALF : SYS_HIGH + SYS_LOW)) begin
        verified++;
      end
      $display("switch %2d at %0.3f ns to %s, select edge %4.0f ps after a ch_clk rise, lane 0 period %4.0f ps",
               i, $realtime - SETTLE, select ? "ch_clk " : "sys_clk", phase * 1e3, lane_period * 1e3);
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
    end else if (verified != switches) begin
      $error("FAIL switch: %0d of %0d switches reached the new source at lane 0", verified, switches);
    end else if (pins.unknown + leaves.unknown > 0) begin
      $error("FAIL switch: eng_clk unknown in a lane");
    end else if (pins.shortest_high < LIMIT || pins.shortest_low < LIMIT ||
                 leaves.shortest_high < LIMIT || leaves.shortest_low < LIMIT) begin
      $error("FAIL switch: shortest phase %0.1f ps against %0.0f ps", min_phase() * 1e3, LIMIT * 1e3);
    end else begin
      $display("PASS switch: %0d switches, shortest eng_clk phase %0.1f ps in the lanes (limit %0.0f ps)",
               switches, min_phase() * 1e3, LIMIT * 1e3);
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
