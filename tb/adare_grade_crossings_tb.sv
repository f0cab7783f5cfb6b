`timescale 1ns/1ps

// Directed checks of the clock-domain crossings on the RTL, with ch_clk at
// the period of +ch_period_ps=N, for the cases that the locked top bench,
// rerun at that period through adare_grade_clock, does not reach once
// ch_clk is as fast as sys_clk. Before most cases one ch_clk low phase is
// stretched by up to a period, so that at equal periods the two clocks
// still meet at every phase.
module adare_grade_crossings_tb;

  import adare_pkg::*;

  localparam realtime SYS_HIGH = 470ps;
  localparam realtime SYS_LOW = 471ps;
  localparam realtime SYS_PERIOD = SYS_HIGH + SYS_LOW;
  localparam realtime LAUNCH = 50ps;
  localparam int ACCESS_LIMIT = 200;
  localparam int EVENT_OVERFLOW = 3;
  localparam int EVENT_CH_CLK_LOST = 6;

  logic sys_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic sys_rst_n;
  logic ch_rst_n;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [3:0] wr_trans;
  wire [23:0] wr_code;
  wire wr_gate;
  wire [19:0] scan_out;

  adare_wpc dut (
    .sys_clk(sys_clk),
    .ch_clk(ch_clk),
    .scan_clk(1'b0),
    .sys_rst_n(sys_rst_n),
    .ch_rst_n(ch_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .nrz_data(4'h0),
    .nrz_gate(1'b0),
    .adc_sample(24'h0),
    .adc_phase(4'h0),
    .adc_valid(1'b0),
    .wr_trans(wr_trans),
    .wr_code(wr_code),
    .wr_gate(wr_gate),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  string part = "start";

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s at %0.3f ns", part, message, $realtime);
  endfunction

  // clocks
  int period_ps = 0;
  realtime ch_period;
  realtime ch_high;
  realtime ch_low;
  realtime ch_slip = 0;
  bit ch_hold_low = 1'b0;
  bit ch_hold_high = 1'b0;
  realtime last_sys_rise = 0;
  realtime last_ch_rise = 0;
  int ch_edges = 0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("ch_period_ps=%d", period_ps) || period_ps < 200) begin
      $fatal(1, "FAIL crossings: no ch_clk period, give +ch_period_ps=N");
    end
    ch_period = period_ps * 1ps;
    ch_high = (period_ps / 2) * 1ps;
    ch_low = ch_period - ch_high;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    forever begin
      #SYS_LOW sys_clk = 1'b1;
      last_sys_rise = $realtime;
      #SYS_HIGH sys_clk = 1'b0;
    end
  end

  initial begin
    realtime slip_now;
    #1ps;
    #($urandom_range(period_ps) * 1ps);
    forever begin
      wait (!ch_hold_low);
      ch_clk = 1'b1;
      last_ch_rise = $realtime;
      ch_edges++;
      #(ch_high);
      wait (!ch_hold_high);
      ch_clk = 1'b0;
      slip_now = ch_slip;
      ch_slip = 0;
      #(ch_low + slip_now);
    end
  end

  task automatic slip();
    ch_slip = $urandom_range(period_ps - 1) * 1ps;
    repeat (2) @(posedge ch_clk);
  endtask

  // register port
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit err);
    int cycles = 0;
    @(posedge sys_clk);
    #LAUNCH;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    rdata = reg_rdata;
    err = reg_err;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s of %03h not answered in %0d sys_clk cycles", we ? "write" : "read", addr, ACCESS_LIMIT));
      err = 1'b1;
    end
    @(posedge sys_clk);
    #LAUNCH;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    access(1'b0, addr, 32'h0, data, err);
    if (err) begin
      fail($sformatf("read of %03h refused", addr));
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    access(1'b1, addr, data, rdata, err);
    if (err) begin
      fail($sformatf("write of %08h to %03h refused", data, addr));
    end
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input int limit,
                      input string what);
    logic [31:0] data;
    realtime start = $realtime;
    forever begin
      read(addr, data);
      if ((data & mask) == value) begin
        break;
      end
      if ($realtime - start > limit * SYS_PERIOD) begin
        fail($sformatf("%s: %03h reads %08h after %0d sys_clk cycles", what, addr, data, limit));
        break;
      end
    end
  endtask

  task automatic select(bit value);
    write(ADDR_CLOCK_CTRL, {31'h0, value});
    poll(ADDR_STATUS, 32'h1, {31'h0, value}, 60, "STATUS.ENG_ON_CH");
  endtask

  // eng_clk phases while watched
  bit watch_phases = 1'b0;
  realtime eng_rise = 0;
  realtime eng_fall = 0;
  realtime shortest_high = 1us;
  realtime shortest_low = 1us;
  int eng_unknown = 0;

  always @(dut.u_events.clk) begin
    if (dut.u_events.clk === 1'b1) begin
      if (watch_phases && eng_fall > 0 && $realtime - eng_fall < shortest_low) begin
        shortest_low = $realtime - eng_fall;
      end
      eng_rise = $realtime;
    end else if (dut.u_events.clk === 1'b0) begin
      if (watch_phases && eng_rise > 0 && $realtime - eng_rise < shortest_high) begin
        shortest_high = $realtime - eng_rise;
      end
      eng_fall = $realtime;
    end else if (watch_phases) begin
      eng_unknown++;
    end
  end

  // activity detector, sampled at every sys_clk edge while watched
  bit watch_activity = 1'b0;
  int absent_cycles = 0;
  int longest_idle = 0;

  always @(posedge sys_clk) begin
    if (watch_activity) begin
      if (dut.u_regs.ch_active !== 1'b1) begin
        absent_cycles++;
      end
      if (dut.u_regs.idle_count > longest_idle) begin
        longest_idle = dut.u_regs.idle_count;
      end
    end
  end

  // channel reset status against the port
  realtime ch_reset_fell = 0;
  realtime ch_reset_rose = 0;
  realtime in_reset_rose = 0;
  realtime in_reset_fell = 0;

  always @(negedge ch_rst_n) ch_reset_fell = $realtime;
  always @(posedge ch_rst_n) ch_reset_rose = $realtime;
  always @(posedge dut.u_regs.ch_in_reset) in_reset_rose = $realtime;
  always @(negedge dut.u_regs.ch_in_reset) in_reset_fell = $realtime;

  // the mux's ch_clk side at the start of each clear
  int clears = 0;
  int clears_cutting = 0;
  realtime enable_fell = 0;

  always @(negedge dut.u_clock_ctrl.u_eng_mux.ch_enable) enable_fell = $realtime;
  always @(posedge dut.u_clock_ctrl.u_eng_mux.ch_clear) begin
    clears++;
    if (dut.u_clock_ctrl.u_eng_mux.ch_enable !== 1'b0) begin
      clears_cutting++;
    end
  end

  task automatic power_on();
    sys_rst_n = 1'b0;
    ch_rst_n = 1'b0;
    repeat (40) @(posedge sys_clk);
    ch_rst_n = 1'b1;
    repeat (5) @(posedge sys_clk);
    sys_rst_n = 1'b1;
    repeat (20) @(posedge sys_clk);
  endtask

  // The detector must stay present over every phase of a running ch_clk,
  // through stops of 8 sys_clk cycles, and must report a stop of 40 as a
  // loss and the return at once.
  task automatic check_activity();
    logic [31:0] data;
    int segments = 10;
    int cycles = 2000;
    int absent;
    part = "activity";
    write(ADDR_IRQ_STATUS, 32'hFF);
    watch_activity = 1'b1;
    absent_cycles = 0;
    longest_idle = 0;
    for (int s = 0; s < segments; s++) begin
      slip();
      repeat (cycles) @(posedge sys_clk);
    end
    watch_activity = 1'b0;
    read(ADDR_IRQ_STATUS, data);
    $display("activity: %0d sys_clk cycles of a running ch_clk in %0d phases, absent in %0d, longest idle count %0d, CH_CLK_LOST %0d",
             segments * cycles, segments, absent_cycles, longest_idle, data[EVENT_CH_CLK_LOST]);
    if (absent_cycles > 0 || data[EVENT_CH_CLK_LOST]) begin
      fail("ch_clk taken as absent while it ran");
    end

    for (int trial = 0; trial < 8; trial++) begin
      bit high = trial[0];
      bit long_stop = trial[1];
      int gap = long_stop ? 40 : 8;
      slip();
      write(ADDR_IRQ_STATUS, 32'hFF);
      absent_cycles = 0;
      watch_activity = 1'b1;
      @(posedge ch_clk);
      if (high) ch_hold_high = 1'b1;
      else ch_hold_low = 1'b1;
      repeat (gap) @(posedge sys_clk);
      absent = absent_cycles;
      ch_hold_high = 1'b0;
      ch_hold_low = 1'b0;
      repeat (8) @(posedge sys_clk);
      watch_activity = 1'b0;
      if (dut.u_regs.ch_active !== 1'b1) begin
        fail($sformatf("ch_clk not present 8 sys_clk cycles after a stop %s of %0d cycles", high ? "high" : "low", gap));
      end
      read(ADDR_IRQ_STATUS, data);
      $display("activity: ch_clk stopped %s for %0d sys_clk cycles, absent in %0d, CH_CLK_LOST %0d",
               high ? "high" : "low ", gap, absent, data[EVENT_CH_CLK_LOST]);
      if (long_stop != data[EVENT_CH_CLK_LOST] || long_stop != (absent > 0)) begin
        fail($sformatf("a stop of %0d sys_clk cycles %s", gap, long_stop ? "not reported" : "reported as a loss"));
      end
    end
    write(ADDR_IRQ_STATUS, 32'hFF);
  endtask

  // Overflows in consecutive eng_clk cycles, forced at the capture's bank
  // flags, must set the sticky bit as a single one does. Pulses one cycle
  // apart would toggle there and back between two sys_clk samples.
  task automatic check_events(int length, int trials);
    logic [31:0] data;
    realtime first_edge;
    realtime offset;
    int lost = 0;
    realtime lost_least = 1us;
    realtime lost_most = 0;
    part = length == 1 ? "single overflows" : "overflow pairs";
    for (int trial = 0; trial < trials; trial++) begin
      slip();
      repeat ($urandom_range(2, 12)) @(posedge dut.u_events.clk);
      #(LAUNCH);
      force dut.u_capture.bank_overflow = 1;
      @(posedge dut.u_events.clk);
      first_edge = $realtime;
      offset = first_edge - last_sys_rise;
      repeat (length - 1) @(posedge dut.u_events.clk);
      #(LAUNCH);
      release dut.u_capture.bank_overflow;
      repeat (6) @(posedge sys_clk);
      read(ADDR_IRQ_STATUS, data);
      if (!data[EVENT_OVERFLOW]) begin
        lost++;
        lost_least = offset < lost_least ? offset : lost_least;
        lost_most = offset > lost_most ? offset : lost_most;
        if (lost <= 5) begin
          $display("events: %0d OVERFLOW events from %0.3f ns left IRQ_STATUS at %08h, first toggle %0.0f ps after a sys_clk rise",
                   length, first_edge, data, offset * 1e3);
        end
      end
      write(ADDR_IRQ_STATUS, 32'h1 << EVENT_OVERFLOW);
    end
    if (lost > 0) begin
      $display("events: %0d of %0d %s lost, first toggle %0.0f to %0.0f ps after a sys_clk rise", lost, trials,
               length == 1 ? "single events" : "pairs", lost_least * 1e3, lost_most * 1e3);
      fail($sformatf("%0d of %0d lost", lost, trials));
    end else begin
      $display("events: %0d of %0d %s seen", trials, trials, length == 1 ? "single events" : "pairs");
    end
  endtask

  // switches at random phases, and sys_rst_n of the minimum 32 cycles with
  // eng_clk on a running ch_clk
  task automatic check_mux(int switches, int resets);
    realtime limit = ch_high < SYS_HIGH ? ch_high : SYS_HIGH;
    realtime fell;
    realtime handshake_most = 0;
    int late = 0;
    part = "mux";
    shortest_high = 1us;
    shortest_low = 1us;
    eng_unknown = 0;
    clears = 0;
    clears_cutting = 0;
    watch_phases = 1'b1;
    for (int i = 0; i < switches; i++) begin
      slip();
      repeat ($urandom_range(0, 7)) @(posedge sys_clk);
      select(!i[0]);
    end
    select(1'b0);
    for (int i = 0; i < resets; i++) begin
      select(1'b1);
      slip();
      repeat ($urandom_range(0, 7)) @(posedge sys_clk);
      #($urandom_range(0, 940) * 1ps);
      sys_rst_n = 1'b0;
      fell = $realtime;
      repeat (32) @(posedge sys_clk);
      #(LAUNCH);
      sys_rst_n = 1'b1;
      repeat (8) @(posedge sys_clk);
      if (enable_fell > fell && enable_fell - fell > handshake_most) begin
        handshake_most = enable_fell - fell;
      end
      if (dut.u_clock_ctrl.u_eng_mux.on_ch !== 1'b0 || dut.u_clock_ctrl.u_eng_mux.sys_enable !== 1'b1) begin
        late++;
      end
      repeat (4) @(posedge sys_clk);
    end
    watch_phases = 1'b0;
    $display("mux: %0d switches and %0d resets on ch_clk, shortest eng_clk high %0.0f ps, low %0.0f ps (limit %0.0f ps), unknown %0d",
             switches, resets, shortest_high * 1e3, shortest_low * 1e3, limit * 1e3, eng_unknown);
    $display("mux: ch_clk side stopped at most %0.1f sys_clk cycles after sys_rst_n fell, %0d of %0d clears found it running",
             handshake_most / SYS_PERIOD, clears_cutting, clears);
    if (shortest_high < limit - 0.5ps || shortest_low < limit - 0.5ps || eng_unknown > 0) begin
      fail("short or unknown eng_clk phase");
    end
    if (clears_cutting > 0 || clears < resets) begin
      fail("a clear met the ch_clk side enabled");
    end
    if (late > 0) begin
      fail($sformatf("%0d resets left eng_clk off sys_clk 40 cycles after the assertion", late));
    end
  endtask

  // channel resets of 16 ch_clk cycles, a channel write waiting in half of them
  task automatic check_channel_reset(int trials);
    logic [31:0] data;
    bit err;
    int edges;
    realtime assert_most = 0;
    realtime release_most = 0;
    part = "channel reset";
    for (int trial = 0; trial < trials; trial++) begin
      slip();
      fork
        if (trial[0]) begin
          logic [31:0] rdata;
          bit write_err;
          access(1'b1, ADDR_WR_CTRL, 32'h3, rdata, write_err);
        end
        begin
          repeat ($urandom_range(0, 6)) @(posedge sys_clk);
          #($urandom_range(0, 940) * 1ps);
          ch_rst_n = 1'b0;
          edges = ch_edges;
          wait (ch_edges - edges == 16);
          #(LAUNCH);
          ch_rst_n = 1'b1;
        end
      join
      repeat (12) @(posedge sys_clk);
      if (in_reset_rose < ch_reset_fell || in_reset_fell < ch_reset_rose) begin
        fail("CH_IN_RESET did not follow ch_rst_n");
      end else begin
        assert_most = in_reset_rose - ch_reset_fell > assert_most ? in_reset_rose - ch_reset_fell : assert_most;
        release_most = in_reset_fell - ch_reset_rose > release_most ? in_reset_fell - ch_reset_rose : release_most;
      end
      access(1'b0, ADDR_WR_CTRL, 32'h0, data, err);
      if (err || data !== 32'h0) begin
        fail($sformatf("WR_CTRL after a channel reset: %s, %08h", err ? "refused" : "read", data));
      end
    end
    $display("channel reset: %0d resets of 16 ch_clk cycles, CH_IN_RESET rose within %0.1f and fell within %0.1f sys_clk cycles",
             trials, assert_most / SYS_PERIOD, release_most / SYS_PERIOD);
    if (assert_most > 4 * SYS_PERIOD || release_most > 8 * SYS_PERIOD) begin
      fail("CH_IN_RESET later than 4 cycles after the fall or 8 after the rise");
    end
  endtask

  // a select write right after CLEAR or ARM must meet the engine busy
  task automatic check_busy(int trials);
    logic [31:0] rdata;
    bit err;
    int passed = 0;
    part = "busy";
    for (int trial = 0; trial < trials; trial++) begin
      slip();
      write(ADDR_CAP_CTRL, trial[0] ? 32'h1 : 32'h4);
      access(1'b1, ADDR_CLOCK_CTRL, 32'h0, rdata, err);
      if (!err) begin
        fail($sformatf("ENG_SEL 0 accepted right after %s", trial[0] ? "ARM" : "CLEAR"));
        select(1'b1);
      end else begin
        passed++;
      end
      if (trial[0]) begin
        write(ADDR_CAP_CTRL, 32'h2);
      end
      poll(ADDR_STATUS, 32'h8, 32'h0, 400, "STATUS.CAPTURE_BUSY");
    end
    write(ADDR_IRQ_STATUS, 32'hFF);
    $display("busy: %0d of %0d select writes refused right after CLEAR or ARM", passed, trials);
  endtask

  initial begin
    automatic int pairs = 600;
    void'($value$plusargs("pairs=%d", pairs));
    #1ps;
    power_on();
    check_activity();
    check_channel_reset(12);
    part = "select";
    select(1'b1);
    check_events(1, 50);
    check_events(2, pairs);
    check_busy(8);
    check_mux(24, 8);
    if (errors == 0) begin
      $display("PASS crossings: every check held with ch_clk at %0d ps", period_ps);
    end else begin
      $error("FAIL crossings: %0d failures with ch_clk at %0d ps", errors, period_ps);
    end
    $finish;
  end

endmodule
