`timescale 1ns/1ps

module adare_forced_switch_tb;

  import adare_pkg::*;

  localparam int LOOPS = 6;
  localparam int LOCAL_LIMIT = 4;
  localparam int BRIDGE_SLOW_CYCLES = 32;
  localparam int SWITCH_LIMIT = 40;
  localparam int RELEASE_LIMIT = 4;
  localparam int HANG_LIMIT = 4000;
  localparam int LOST_LIMIT = 21;
  localparam int ENABLE_CLEAR = 24;
  localparam int CLEAR_DELAY = 32;
  localparam int RETURN_LATEST = 45;
  localparam int SYS_RESET_MIN = 32;
  localparam int CH_RESET_MIN = 16;
  localparam int STABLE_CYCLES = 60;

  localparam int IRQ_CAPTURE_ABORT = 1;
  localparam int IRQ_CH_CLK_LOST = 6;
  localparam int IRQ_ENG_SWITCHED = 7;

  localparam logic [31:0] STATUS_ENG_ON_CH = 32'h01;
  localparam logic [31:0] STATUS_CH_ACTIVE = 32'h02;
  localparam logic [31:0] STATUS_CH_IN_RESET = 32'h04;
  localparam logic [31:0] STATUS_CAPTURE_BUSY = 32'h08;
  localparam logic [31:0] IRQ_ALL = 32'hFF;

  // clocks and ports
  real sys_period = 0.941;
  real sys_high = 0.470;
  real skew = 0.28;
  real ch_half = 0.588;
  real ch_period = 1.176;
  real ch_skew = 0.3;
  bit ch_running = 1'b0;
  bit ch_level = 1'b0;
  bit clocks_on = 1'b0;

  logic sys_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic sys_rst_n = 1'b0;
  logic ch_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [23:0] adc_sample = '0;
  logic [3:0] adc_phase = '0;
  logic adc_valid = 1'b0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [3:0] wr_trans;
  wire [23:0] wr_code;
  wire wr_gate;
  wire [SCAN_CHAINS-1:0] scan_out;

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
    .adc_sample(adc_sample),
    .adc_phase(adc_phase),
    .adc_valid(adc_valid),
    .wr_trans(wr_trans),
    .wr_code(wr_code),
    .wr_gate(wr_gate),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // run state
  int seed = 1;
  int loop = 0;
  string scene = "power-on";
  int errors = 0;
  int sys_edges = 0;
  real last_sys_rise = 0.0;
  real last_ch_rise = 0.0;
  int reset_edges = 0;
  bit port_armed = 1'b0;
  int acks_owed = 0;
  bit ack_previous = 1'b0;
  int ack_edge = 0;
  int ack_cycles = 0;
  real return_at = 0.0;
  bit return_pending = 1'b0;

  // capture stimulus and model
  bit adc_windows = 1'b0;
  int window_cycles = 64;
  int phase_choice [2] = '{0, 1};
  bit model_on = 1'b0;
  int cap_start = 0;
  int cap_periods = 1;
  int expected_acc [PHASES][PATTERN_LENGTH];
  bit held_valid = 1'b0;
  logic [3:0] held_phase = '0;
  logic [23:0] held_sample = '0;
  bit previous_valid = 1'b0;
  bit window_open = 1'b0;
  int window_position = 0;
  int window_left = 0;
  int windows_done = 0;
  int windows_short = 0;
  int samples_taken = 0;

  // clock generators
  initial begin
    wait (clocks_on);
    forever begin
      #(sys_period - sys_high) sys_clk = 1'b1;
      #(sys_high) sys_clk = 1'b0;
    end
  end

  // A stopped ch_clk holds its level, and a return starts with an edge at
  // once, so that the bench places the first returning rising edge exactly.
  initial begin
    wait (clocks_on);
    forever begin
      if (ch_running) begin
        #(ch_half);
        ch_clk = ch_running ? !ch_clk : ch_level;
      end else begin
        ch_clk = ch_level;
        wait (ch_running);
        ch_clk = !ch_clk;
      end
    end
  end

  initial begin
    forever begin
      wait (return_pending);
      #(return_at - $realtime);
      ch_running = 1'b1;
      return_pending = 1'b0;
    end
  end

  always @(posedge sys_clk) begin
    sys_edges++;
    last_sys_rise = $realtime;
    reset_edges = sys_rst_n ? 0 : reset_edges + 1;
  end

  function automatic void flag(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL forced switch: loop %0d, %s: %s", loop, scene, message);
    end
  endfunction

  // a conditional of two literals is padded to the longer one
  function automatic string choose(input bit condition, input string when_set, input string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS forced switch: seed %0d, %0d loops of each case", seed, LOOPS);
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // register port monitor
  always @(negedge sys_clk) begin
    if (port_armed) begin
      if (reset_edges > 0 && (reg_ack !== 1'b0 || reg_err !== 1'b0)) begin
        flag($sformatf("reg_ack %b reg_err %b in sys_rst_n", reg_ack, reg_err));
      end
      if (reg_ack !== 1'b1 && (reg_err !== 1'b0 || reg_rdata !== 32'h0)) begin
        flag($sformatf("reg_err %b reg_rdata %08h while reg_ack is low", reg_err, reg_rdata));
      end
      if (reg_ack === 1'b1 && !ack_previous) begin
        if (acks_owed == 0) begin
          flag("reg_ack rose with no request open");
        end else begin
          acks_owed--;
        end
      end
      // IRQ_ENABLE is never written, so the line must stay low
      if (reg_irq !== 1'b0) begin
        flag($sformatf("reg_irq %b with IRQ_ENABLE at 0", reg_irq));
      end
    end
    ack_previous = reg_ack === 1'b1;
  end

  // capture model
  // The engine takes a sample at the edge after the input flops caught it,
  // so the sample caught at the last edge before ch_clk stops is never taken.
  function automatic void take_held();
    int value;
    if (window_open && !held_valid) begin
      windows_short++;
      window_open = 1'b0;
    end
    if (held_valid && !previous_valid) begin
      window_open = 1'b1;
      window_position = cap_start;
      window_left = cap_periods * PATTERN_LENGTH;
    end
    if (window_open && held_valid) begin
      for (int s = 0; s < SAMPLES_PER_CYCLE; s++) begin
        if (s < window_left) begin
          value = int'($signed(held_sample[SAMPLE_BITS*s +: SAMPLE_BITS]));
          expected_acc[held_phase][(window_position + s) % PATTERN_LENGTH] += value;
          samples_taken++;
        end
      end
      window_left -= SAMPLES_PER_CYCLE;
      window_position = (window_position + SAMPLES_PER_CYCLE) % PATTERN_LENGTH;
      if (window_left <= 0) begin
        window_open = 1'b0;
        windows_done++;
      end
    end
  endfunction

  always @(posedge ch_clk) begin
    last_ch_rise = $realtime;
    if (model_on) begin
      take_held();
    end
    previous_valid = held_valid;
    held_valid = adc_valid;
    held_phase = adc_phase;
    held_sample = adc_sample;
  end

  function automatic void model_clear();
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < PATTERN_LENGTH; k++) begin
        expected_acc[p][k] = 0;
      end
    end
    window_open = 1'b0;
    windows_done = 0;
    windows_short = 0;
    samples_taken = 0;
  endfunction

  // ADC windows
  // Every window stays valid for at least its periods, so none ends short.
  initial begin
    bit in_window;
    bit windows_before;
    int left;
    in_window = 1'b0;
    windows_before = 1'b0;
    left = 0;
    wait (clocks_on);
    forever begin
      @(posedge ch_clk);
      #(ch_skew);
      if (adc_windows && !windows_before) begin
        in_window = 1'b0;
        left = $urandom_range(2, 4);
      end
      windows_before = adc_windows;
      if (adc_windows) begin
        if (left == 0) begin
          in_window = !in_window;
          left = in_window ? window_cycles + $urandom_range(0, 6) : $urandom_range(1, 6);
        end
        left--;
      end else begin
        in_window = 1'b0;
      end
      adc_valid = in_window;
      adc_phase = in_window ? 4'(phase_choice[1'($urandom)]) : 4'($urandom);
      adc_sample = 24'($urandom);
    end
  end

  // timing helpers
  task automatic sys_step();
    @(posedge sys_clk);
    #(skew);
  endtask

  task automatic sys_mid_cycle();
    #(sys_period * $urandom_range(200, 800) / 1000.0);
  endtask

  task automatic ch_pick_period(input int low_ps, input int high_ps);
    int period_ps;
    period_ps = $urandom_range(low_ps, high_ps);
    ch_half = period_ps / 2000.0;
    ch_period = 2.0 * ch_half;
    ch_skew = 0.3 * ch_period;
  endtask

  function automatic real slower_period();
    return ch_period > sys_period ? ch_period : sys_period;
  endfunction

  // an engine or channel access, allowing for a switch and a clock that has just returned
  function automatic int bridge_limit();
    return LOCAL_LIMIT + SWITCH_LIMIT + int'($ceil(BRIDGE_SLOW_CYCLES * slower_period() / sys_period));
  endfunction

  function automatic int limit_for(input logic [11:0] addr);
    return addr < ADDR_WR_CTRL ? LOCAL_LIMIT : bridge_limit();
  endfunction

  // register accesses
  task automatic drive_request(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
    acks_owed = 1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : $urandom;
  endtask

  task automatic await_high(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      sys_step();
      cycles++;
      if (cycles == limit + 1) begin
        flag($sformatf("%s not acknowledged within %0d sys_clk cycles", what, limit));
      end
      if (cycles > HANG_LIMIT) begin
        flag($sformatf("%s never acknowledged", what));
        finish_run();
      end
    end
    ack_cycles = cycles;
    ack_edge = sys_edges;
  endtask

  task automatic await_ack(input int limit, input string what, output logic [31:0] rdata, output bit err);
    int cycles;
    await_high(limit, what);
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      sys_step();
      cycles++;
      if (cycles == RELEASE_LIMIT + 1) begin
        flag($sformatf("reg_ack of %s still high %0d cycles after reg_req fell", what, RELEASE_LIMIT));
      end
      if (cycles > HANG_LIMIT) begin
        finish_run();
      end
    end
  endtask

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input string what,
                        output logic [31:0] rdata, output bit err);
    repeat ($urandom_range(1, 2)) sys_step();
    drive_request(we, addr, wdata);
    await_ack(limit_for(addr), what, rdata, err);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    bit err;
    access(1'b1, addr, wdata, what, data, err);
    if (err) begin
      flag($sformatf("%s refused", what));
    end
  endtask

  task automatic read_ok(input logic [11:0] addr, input string what, output logic [31:0] data);
    bit err;
    access(1'b0, addr, 32'h0, what, data, err);
    if (err) begin
      flag($sformatf("%s refused", what));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_ok(addr, what, data);
    if ((data & mask) !== (expected & mask)) begin
      flag($sformatf("%s gave %08h, expected %08h under mask %08h", what, data, expected, mask));
    end
  endtask

  // reads until the masked value appears; the limit counts sys_clk edges
  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                      input int limit, input string what, output logic [31:0] data);
    int first;
    first = sys_edges;
    forever begin
      read_ok(addr, what, data);
      if ((data & mask) == (expected & mask)) begin
        return;
      end
      if (sys_edges - first > limit) begin
        flag($sformatf("%s still %08h after %0d sys_clk cycles, expected %08h under mask %08h",
                       what, data, limit, expected, mask));
        finish_run();
      end
    end
  endtask

  task automatic await_present();
    logic [31:0] data;
    poll(ADDR_STATUS, STATUS_CH_ACTIVE, STATUS_CH_ACTIVE, 40, "STATUS.CH_CLK_ACTIVE after ch_clk started", data);
  endtask

  task automatic select_engine(input bit on_ch);
    logic [31:0] data;
    int limit;
    limit = SWITCH_LIMIT + 10 + int'($ceil(6.0 * ch_period / sys_period));
    write_ok(ADDR_CLOCK_CTRL, {31'h0, on_ch}, "ENG_SEL write");
    poll(ADDR_STATUS, STATUS_ENG_ON_CH, {31'h0, on_ch}, limit, "STATUS.ENG_ON_CH after an ENG_SEL write", data);
  endtask

  task automatic stop_ch_clk(input bit level);
    ch_level = level;
    ch_running = 1'b0;
    #(ch_period);
  endtask

  // the reset edge is kept clear of sys_clk edges, where the synchronizer would race it
  task automatic away_from_sys_edge();
    real since;
    since = $realtime - last_sys_rise;
    if (since < 0.1 || since > sys_period - 0.1) begin
      #(0.2);
    end
  endtask

  // (a) capture on ch_clk, ch_clk stops, FORCE_SYS, ch_clk returns
  task automatic forced_capture();
    logic [31:0] data;
    logic [31:0] expected;
    bit err;
    bit level;
    bit read_on_ch;
    int bucket;
    int return_cycle;
    int first_rise;
    int run_cycles;
    int force_edge;
    real force_time;
    real earliest;
    string kind;
    scene = "case a";
    bucket = (loop + seed) % 3;
    level = 1'((loop / 3 + seed) % 2);
    if ($urandom_range(0, 3) == 0) begin
      ch_pick_period(2500, 9410);
    end else begin
      ch_pick_period(941, 2500);
    end
    ch_running = 1'b1;
    await_present();
    select_engine(1'b1);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS clear");

    // clear, then arm
    write_ok(ADDR_CAP_CTRL, 32'h4, "CAP_CTRL.CLEAR");
    poll(ADDR_CAP_STATUS, 32'h2, 32'h0, bridge_limit() + int'($ceil(140.0 * ch_period / sys_period)),
         "CAP_STATUS.CLEARING", data);
    model_clear();
    cap_start = $urandom_range(0, PATTERN_LENGTH - 1);
    cap_periods = $urandom_range(1, 2);
    window_cycles = (cap_periods * PATTERN_LENGTH + SAMPLES_PER_CYCLE - 1) / SAMPLES_PER_CYCLE;
    phase_choice[0] = $urandom_range(0, PHASES - 1);
    phase_choice[1] = (phase_choice[0] + $urandom_range(1, PHASES - 1)) % PHASES;
    write_ok(ADDR_CAP_START, 32'(cap_start), "CAP_START write");
    write_ok(ADDR_CAP_PERIODS, 32'(cap_periods), "CAP_PERIODS write");
    write_ok(ADDR_CAP_WINDOWS, 32'd255, "CAP_WINDOWS write");
    write_ok(ADDR_CAP_CTRL, 32'h1, "CAP_CTRL.ARM");
    model_on = 1'b1;
    adc_windows = 1'b1;

    // ch_clk stops inside the capture
    run_cycles = $urandom_range(window_cycles / 2, 5 * window_cycles / 2);
    repeat (run_cycles) @(posedge ch_clk);
    #(ch_skew * $urandom_range(0, 1000) / 1000.0);
    stop_ch_clk(level);
    poll(ADDR_IRQ_STATUS, 32'h1 << IRQ_CH_CLK_LOST, 32'h1 << IRQ_CH_CLK_LOST, 60, "IRQ_STATUS.CH_CLK_LOST", data);
    if (($realtime - last_ch_rise) / sys_period > LOST_LIMIT + 2 * LOCAL_LIMIT + 2) begin
      flag($sformatf("CH_CLK_LOST read %0.1f sys_clk cycles after the last rising ch_clk edge",
                     ($realtime - last_ch_rise) / sys_period));
    end
    if (data !== (32'h1 << IRQ_CH_CLK_LOST)) begin
      flag($sformatf("IRQ_STATUS %08h before FORCE_SYS, expected CH_CLK_LOST alone", data));
    end
    model_on = 1'b0;
    if (windows_short != 0) begin
      flag("bench: the model saw a short window");
    end

    // FORCE_SYS, and ch_clk back at a chosen point of the clear
    repeat ($urandom_range(1, 2)) sys_step();
    drive_request(1'b1, ADDR_CLOCK_CTRL, 32'h2);
    await_high(LOCAL_LIMIT, "FORCE_SYS write");
    force_edge = ack_edge;
    force_time = last_sys_rise;
    case (bucket)
      0: begin
        return_cycle = $urandom_range(1, ENABLE_CLEAR - 1);
        kind = "before the enable clear";
      end
      1: begin
        return_cycle = $urandom_range(ENABLE_CLEAR, CLEAR_DELAY);
        kind = "between the two clears";
      end
      default: begin
        return_cycle = $urandom_range(CLEAR_DELAY + 1, RETURN_LATEST);
        kind = "after the clear";
      end
    endcase
    return_at = force_time + sys_period * (return_cycle + $urandom_range(100, 850) / 1000.0);
    // stopped high, ch_clk falls first, and not before the write
    earliest = force_time + sys_period + 0.05 + (level ? ch_half : 0.0);
    if (return_at < earliest) begin
      return_at = earliest;
    end
    first_rise = int'($floor((return_at - force_time) / sys_period));
    return_at -= level ? ch_half : 0.0;
    return_pending = 1'b1;
    await_ack(LOCAL_LIMIT, "FORCE_SYS write", data, err);
    if (err) begin
      flag("FORCE_SYS write refused with ch_clk absent");
    end

    // the capture ends with CAPTURE_ABORT alone
    poll(ADDR_CAP_STATUS, 32'h1, 32'h0, bridge_limit() + 80, "CAP_STATUS.ARMED after FORCE_SYS", data);
    if (data[15:8] !== 8'(windows_done)) begin
      flag($sformatf("CAP_STATUS.WINDOWS %0d, expected %0d", data[15:8], windows_done));
    end
    read_ok(ADDR_IRQ_STATUS, "IRQ_STATUS after the capture ended", data);
    expected = (32'h1 << IRQ_CAPTURE_ABORT) | (32'h1 << IRQ_CH_CLK_LOST) | (32'h1 << IRQ_ENG_SWITCHED);
    if (data !== expected) begin
      flag($sformatf("IRQ_STATUS %08h after FORCE_SYS with ch_clk back %s, expected %08h %s",
                     data, kind, expected, "(CAPTURE_ABORT, CH_CLK_LOST, ENG_SWITCHED)"));
    end
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS clear");
    read_expect(ADDR_CLOCK_CTRL, 32'h2, 32'hFFFF_FFFF, "CLOCK_CTRL after FORCE_SYS");
    read_expect(ADDR_STATUS, 32'h0, STATUS_ENG_ON_CH | STATUS_CAPTURE_BUSY, "STATUS after FORCE_SYS");
    while (return_pending || !ch_running) begin
      sys_step();
    end
    await_present();

    // back to normal, then the accumulators
    write_ok(ADDR_CLOCK_CTRL, 32'h0, "FORCE_SYS written 0");
    read_on_ch = ch_period < 2.5 && $urandom_range(0, 1) == 1;
    if (read_on_ch) begin
      select_engine(1'b1);
    end
    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 2 * WORDS_PER_PHASE; a++) begin
        read_ok(ADDR_ACC + 12'(2 * WORDS_PER_PHASE * phase_choice[c] + a), "accumulator read", data);
        expected = {16'(expected_acc[phase_choice[c]][2 * a + 1]), 16'(expected_acc[phase_choice[c]][2 * a])};
        if (a == 2 * WORDS_PER_PHASE - 1) begin
          expected[31:16] = '0;
        end
        if (data !== expected) begin
          flag($sformatf("ACC[%0d][%0d] half %0d reads %08h, expected %08h from the samples taken before ch_clk stopped",
                         phase_choice[c], a / 2, a % 2, data, expected));
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      int p;
      p = $urandom_range(0, PHASES - 1);
      if (p != phase_choice[0] && p != phase_choice[1]) begin
        read_expect(ADDR_ACC + 12'(2 * WORDS_PER_PHASE * p + $urandom_range(0, 2 * WORDS_PER_PHASE - 1)), 32'h0,
                    32'hFFFF_FFFF, "accumulator of an unused phase");
      end
    end
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after the switch back");
    $display("loop %0d %s: ch_clk %0.3f ns stopped %0d, first returning rise in cycle %0d (%s), %s",
             loop, scene, ch_period, level, first_rise, kind,
             $sformatf("%0d samples in %0d windows, read on %s", samples_taken, windows_done,
                       choose(read_on_ch, "ch_clk", "sys_clk")));
    adc_windows = 1'b0;
    if (read_on_ch) begin
      select_engine(1'b0);
    end
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS clear");
  endtask

  // (b) ENG_SEL written while the clear of a forced switch runs
  task automatic reselect_in_clear();
    logic [31:0] data;
    bit err;
    bit start_on_ch;
    bit read_irq;
    int force_edge;
    int select_edge;
    int since;
    int off_at;
    int on_at;
    int latest;
    int changes;
    scene = "case b";
    start_on_ch = 1'($urandom_range(0, 1));
    if (start_on_ch) begin
      ch_pick_period(941, 2500);
    end else begin
      ch_pick_period(941, 9410);
    end
    ch_running = 1'b1;
    await_present();
    if (start_on_ch) begin
      select_engine(1'b1);
    end
    stop_ch_clk(1'($urandom_range(0, 1)));
    poll(ADDR_STATUS, STATUS_CH_ACTIVE, 32'h0, 60, "STATUS.CH_CLK_ACTIVE after ch_clk stopped", data);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS clear");

    // FORCE_SYS, ch_clk back at once, FORCE_SYS off again
    repeat ($urandom_range(1, 2)) sys_step();
    drive_request(1'b1, ADDR_CLOCK_CTRL, 32'h2);
    await_ack(LOCAL_LIMIT, "FORCE_SYS write", data, err);
    force_edge = ack_edge;
    if (err) begin
      flag("FORCE_SYS write refused with ch_clk absent");
    end
    ch_running = 1'b1;
    drive_request(1'b1, ADDR_CLOCK_CTRL, 32'h0);
    await_ack(LOCAL_LIMIT, "FORCE_SYS written 0", data, err);
    if (err) begin
      flag("FORCE_SYS written 0 refused");
    end

    // The forced switch itself is counted and cleared before ENG_SEL. Every
    // access here follows the last at once, so that ENG_SEL is written well
    // inside the clear.
    changes = 0;
    off_at = -1;
    data = STATUS_ENG_ON_CH;
    while (data[0] || !data[1]) begin
      drive_request(1'b0, ADDR_STATUS, 32'h0);
      await_ack(LOCAL_LIMIT, "STATUS poll", data, err);
      off_at = ack_edge - force_edge;
      if (off_at > CLEAR_DELAY + 2) begin
        flag($sformatf("STATUS %08h %0d cycles after FORCE_SYS with ch_clk back, expected ENG_ON_CH 0 and CH_CLK_ACTIVE 1",
                       data, off_at));
        finish_run();
      end
    end
    if (start_on_ch) begin
      changes++;
      drive_request(1'b0, ADDR_IRQ_STATUS, 32'h0);
      await_ack(LOCAL_LIMIT, "IRQ_STATUS read", data, err);
      if (data !== (32'h1 << IRQ_ENG_SWITCHED)) begin
        flag($sformatf("IRQ_STATUS %08h after the forced switch, expected ENG_SWITCHED alone", data));
      end
      drive_request(1'b1, ADDR_IRQ_STATUS, 32'h1 << IRQ_ENG_SWITCHED);
      await_ack(LOCAL_LIMIT, "ENG_SWITCHED clear", data, err);
    end else begin
      off_at = -1;
    end

    // ENG_SEL while the clear still runs. Until the clear has run out, STATUS
    // and IRQ_STATUS are read in turn, so that a change of ENG_ON_CH too short
    // for the STATUS reads still shows in the sticky ENG_SWITCHED.
    repeat ($urandom_range(0, start_on_ch ? 1 : 12)) sys_step();
    drive_request(1'b1, ADDR_CLOCK_CTRL, 32'h1);
    await_ack(LOCAL_LIMIT, "ENG_SEL write", data, err);
    select_edge = ack_edge - force_edge;
    if (err) begin
      flag($sformatf("ENG_SEL write refused %0d cycles after FORCE_SYS", select_edge));
    end
    if (select_edge >= CLEAR_DELAY) begin
      flag($sformatf("bench: ENG_SEL written %0d cycles after FORCE_SYS, after the clear", select_edge));
    end
    on_at = -1;
    since = select_edge;
    latest = CLEAR_DELAY + 1 + 10 + int'($ceil(6.0 * ch_period / sys_period)) + LOCAL_LIMIT;
    read_irq = 1'b0;
    while (on_at < 0) begin
      drive_request(1'b0, read_irq ? ADDR_IRQ_STATUS : ADDR_STATUS, 32'h0);
      await_ack(LOCAL_LIMIT, choose(read_irq, "IRQ_STATUS poll", "STATUS poll"), data, err);
      since = ack_edge - force_edge;
      if (err) begin
        flag("poll refused");
      end
      if (read_irq && data[IRQ_ENG_SWITCHED] && since <= CLEAR_DELAY + 2) begin
        flag($sformatf("ENG_SWITCHED set %0d cycles after FORCE_SYS, before the clear had run out", since));
      end else if (!read_irq && data[0] && since <= CLEAR_DELAY + 2) begin
        flag($sformatf("STATUS.ENG_ON_CH read 1 %0d cycles after FORCE_SYS, before the clear had run out", since));
      end
      if (!read_irq && data[0]) begin
        on_at = since;
        changes++;
      end
      if (since > latest && on_at < 0) begin
        flag($sformatf("STATUS.ENG_ON_CH still 0 %0d cycles after FORCE_SYS, %0d after the clear ran out",
                       since, since - CLEAR_DELAY - 1));
        finish_run();
      end
      read_irq = !read_irq && since <= CLEAR_DELAY + 2;
    end
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_ENG_SWITCHED, IRQ_ALL, "IRQ_STATUS once ENG_ON_CH had risen");
    drive_request(1'b1, ADDR_IRQ_STATUS, 32'h1 << IRQ_ENG_SWITCHED);
    await_ack(LOCAL_LIMIT, "ENG_SWITCHED clear", data, err);

    // it stays on ch_clk, with no further change
    while (since - on_at <= STABLE_CYCLES) begin
      drive_request(1'b0, ADDR_STATUS, 32'h0);
      await_ack(LOCAL_LIMIT, "STATUS poll", data, err);
      since = ack_edge - force_edge;
      if (!data[0]) begin
        flag($sformatf("STATUS.ENG_ON_CH fell again %0d cycles after FORCE_SYS", since));
        break;
      end
    end
    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS once ENG_ON_CH had settled");
    $display("loop %0d %s: ch_clk %0.3f ns, engine on %s, ENG_ON_CH 0 at cycle %0d, %s",
             loop, scene, ch_period, choose(start_on_ch, "ch_clk", "sys_clk"), off_at,
             $sformatf("ENG_SEL at cycle %0d, ENG_ON_CH 1 at cycle %0d, %0d changes", select_edge, on_at, changes));
    select_engine(1'b0);
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS clear");
  endtask

  // (c) a channel access in flight on the ch_clk side meets sys_rst_n
  task automatic reset_in_flight();
    logic [31:0] data;
    bit err;
    bit flight_we;
    bit tight;
    int first;
    int flight;
    int first_value;
    int flight_value;
    int new_value;
    int reset_length;
    int raise_edge;
    real fall_delay;
    string kind;
    string note;
    scene = "case c";

    // In the tight half, the reset of the shortest length ends and the next
    // request issues before the old access's acknowledge reaches sys_clk.
    tight = 1'($urandom_range(0, 1));
    if (tight) begin
      ch_pick_period(9000, 9410);
    end else begin
      ch_pick_period(8000, 9410);
    end
    ch_running = 1'b1;
    await_present();
    first = $urandom_range(0, 15);
    flight = (first + $urandom_range(1, 15)) % 16;
    first_value = $urandom_range(0, 63);
    flight_value = (first_value + $urandom_range(1, 62)) % 64;
    new_value = flight_value;
    while (new_value == flight_value || new_value == first_value) begin
      new_value = $urandom_range(0, 63);
    end
    write_ok(ADDR_PRECOMP + 12'(first), 32'(first_value), "PRECOMP write");
    write_ok(ADDR_PRECOMP + 12'(flight), 32'(flight_value), "PRECOMP write");

    flight_we = 1'($urandom_range(0, 1));
    kind = choose(flight_we, "write", "read");
    // the bridge is idle again once the channel side has lowered its acknowledge
    repeat (4) @(posedge ch_clk);
    repeat (4) sys_step();

    // The request leaves the register block at the third sys_clk edge. From
    // the first ch_clk edge after that the channel side has taken it, and
    // the access runs to its end whatever the sys_clk side does.
    drive_request(flight_we, ADDR_PRECOMP + 12'(flight), 32'(new_value));
    repeat (3) @(posedge sys_clk);
    @(posedge ch_clk);
    fall_delay = ch_period * (tight ? $urandom_range(50, 450) : $urandom_range(50, 2500)) / 1000.0;
    #(fall_delay);
    away_from_sys_edge();
    if (reg_ack === 1'b1) begin
      flag("bench: the access in flight was acknowledged before sys_rst_n");
    end
    sys_rst_n = 1'b0;
    acks_owed = 0;
    reg_req = 1'b0;

    // the next channel access, raised inside the reset or just after it
    reset_length = tight ? SYS_RESET_MIN : $urandom_range(SYS_RESET_MIN, SYS_RESET_MIN + 8);
    raise_edge = $urandom_range(reset_length - 6, reset_length + (tight ? 0 : 3));
    for (int edges = 1; edges <= reset_length; edges++) begin
      @(posedge sys_clk);
      if (edges == raise_edge) begin
        #(skew);
        drive_request(1'b0, ADDR_PRECOMP + 12'(first), 32'h0);
      end
    end
    sys_mid_cycle();
    sys_rst_n = 1'b1;
    if (raise_edge > reset_length) begin
      repeat (raise_edge - reset_length) sys_step();
      drive_request(1'b0, ADDR_PRECOMP + 12'(first), 32'h0);
    end
    await_ack(bridge_limit(), "first channel access after sys_rst_n", data, err);
    note = choose(tight, ", tight", "");
    if (err || data !== 32'(first_value)) begin
      flag($sformatf("PRECOMP[%0d] read after sys_rst_n with a %s in flight gave %08h err %0b, expected %08h",
                     first, kind, data, err, first_value));
    end
    $display("loop %0d %s: ch_clk %0.3f ns, %s in flight, sys_rst_n %0.2f ch_clk cycles after the channel side took it, %s",
             loop, scene, ch_period, kind, fall_delay / ch_period,
             $sformatf("%0d cycles long, first access %0d cycles%s", reset_length, ack_cycles, note));

    // a late acknowledge of the old access shows in the port monitor
    repeat (int'($ceil(8.0 * ch_period / sys_period))) sys_step();
    read_expect(ADDR_PRECOMP + 12'(flight), 32'(flight_we ? new_value : flight_value), 32'hFFFF_FFFF,
                $sformatf("PRECOMP[%0d] after the %s in flight", flight, kind));
    read_expect(ADDR_PRECOMP + 12'(first), 32'(first_value), 32'hFFFF_FFFF, "PRECOMP read again");
    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after sys_rst_n with ch_clk running");
  endtask

  // (d) resets released with ch_clk absent
  // The channel domain leaves ch_rst_n only on ch_clk edges, so a release
  // with ch_clk absent leaves it in reset until ch_clk starts. CH_CLK_LOST is
  // raised at the end of sys_rst_n only for a channel that left its reset
  // while ch_clk ran and that has since lost ch_clk.
  task automatic resets_without_clock(input int variant, input bit powered);
    logic [31:0] data;
    logic [31:0] lost;
    logic [31:0] status;
    bit err;
    int gap;
    case (variant)
      0: scene = "case d, ch_rst_n first";
      1: scene = "case d, sys_rst_n first";
      default: scene = "case d, channel out of reset";
    endcase
    lost = variant == 2 ? 32'h1 << IRQ_CH_CLK_LOST : 32'h0;
    status = variant == 2 ? 32'h0 : STATUS_CH_IN_RESET;
    if (!powered) begin
      ch_pick_period(941, 9410);
      ch_running = 1'b1;
      await_present();
      sys_step();
      sys_mid_cycle();
      sys_rst_n = 1'b0;
      acks_owed = 0;
      ch_rst_n = 1'b0;
      repeat (CH_RESET_MIN + 2) @(posedge ch_clk);
      repeat (SYS_RESET_MIN) @(posedge sys_clk);
      if (variant == 2) begin
        #(ch_skew);
        ch_rst_n = 1'b1;
        repeat ($urandom_range(4, 8)) @(posedge ch_clk);
      end
      stop_ch_clk(1'($urandom_range(0, 1)));
      repeat ($urandom_range(20, 40)) @(posedge sys_clk);
    end
    gap = $urandom_range(4, 30);
    sys_mid_cycle();
    if (variant != 1) begin
      ch_rst_n = 1'b1;
      repeat (gap) @(posedge sys_clk);
      #(skew);
      drive_request(1'b0, ADDR_IRQ_STATUS, 32'h0);
      sys_mid_cycle();
      sys_rst_n = 1'b1;
      await_ack(LOCAL_LIMIT, "IRQ_STATUS read held across sys_rst_n", data, err);
      if (err || data !== lost) begin
        flag($sformatf("IRQ_STATUS %08h err %0b in the first access after sys_rst_n with ch_clk absent, expected %08h",
                       data, err, lost));
      end
    end else begin
      sys_rst_n = 1'b1;
      read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after sys_rst_n with the channel in reset");
      read_expect(ADDR_STATUS, STATUS_CH_IN_RESET, 32'hFFFF_FFFF, "STATUS after sys_rst_n with the channel in reset");
      repeat (gap) sys_step();
      sys_mid_cycle();
      ch_rst_n = 1'b1;
    end
    repeat (40) sys_step();
    read_expect(ADDR_STATUS, status, 32'hFFFF_FFFF, "STATUS with both resets ended and ch_clk absent");
    read_expect(ADDR_IRQ_STATUS, lost, IRQ_ALL, "IRQ_STATUS 40 cycles after both resets ended");
    $display("loop %0d %s: %0d cycles apart, ch_clk %s", loop, scene, gap,
             choose(powered, "never started", "stopped in the resets"));

    // ch_clk starts, which takes the channel out of reset and raises nothing
    if (powered) begin
      ch_pick_period(941, 2500);
    end
    ch_running = 1'b1;
    poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_CH_ACTIVE, 40 + int'($ceil(3.0 * ch_period / sys_period)),
         "STATUS after ch_clk started", data);
    read_expect(ADDR_IRQ_STATUS, lost, IRQ_ALL, "IRQ_STATUS after ch_clk started");
    write_ok(ADDR_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS clear");
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      sys_period = period;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sys_high = real'(int'(sys_period * 500.0)) / 1000.0;
    skew = 0.3 * sys_period;
    $display("forced switch: seed %0d, sys_clk %0.3f ns, %0d loops", seed, sys_period, LOOPS);
    clocks_on = 1'b1;
    fork
      begin
        #(LOOPS * 60000.0 + 20000.0);
        flag("watchdog expired");
        finish_run();
      end
    join_none

    // power-on with ch_clk not started
    repeat (4) @(posedge sys_clk);
    port_armed = 1'b1;
    repeat (40) @(posedge sys_clk);
    resets_without_clock(seed % 2, 1'b1);

    for (loop = 0; loop < LOOPS; loop++) begin
      forced_capture();
      reselect_in_clear();
      reset_in_flight();
      resets_without_clock((loop + seed + 1) % 3, 1'b0);
    end
    finish_run();
  end

endmodule
