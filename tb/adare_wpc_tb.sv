`timescale 1ns/1ps

module adare_wpc_tb;

  import adare_pkg::*;
  import adare_model::*;

  localparam int CH_RUN = 0;
  localparam int CH_STOP_HIGH = 1;
  localparam int CH_STOP_LOW = 2;

  localparam int NRZ_IDLE = 0;
  localparam int NRZ_RANDOM = 1;
  localparam int NRZ_STEADY = 2;
  localparam int NRZ_ALTERNATE = 3;

  localparam int SAMPLE_RANDOM = 0;
  localparam int SAMPLE_MINIMUM = 1;
  localparam int SAMPLE_NEGATIVE = 2;

  localparam int EV_CAPTURE_DONE = 0;
  localparam int EV_CAPTURE_ABORT = 1;
  localparam int EV_SHORT_WINDOW = 2;
  localparam int EV_OVERFLOW = 3;
  localparam int EV_PASS_DONE = 4;
  localparam int EV_RUN_DONE = 5;
  localparam int EV_CH_CLK_LOST = 6;
  localparam int EV_ENG_SWITCHED = IRQ_ENG_SWITCHED;

  localparam int LOCAL_LIMIT = 5;
  localparam int CHANNEL_LIMIT = 26;
  localparam int ENGINE_LIMIT = 34;
  localparam int REFUSAL_LIMIT = 24;
  localparam int RESET_SLACK = 8;

  // clocks, resets and ports
  real sys_period = 0.941;
  real sys_high = 0.470;
  real ch_period = 1.176;
  real scan_period = 10.0;
  real sys_skew = 0.28;
  real ch_skew = 0.35;
  real ch_offset = 0.0;
  real last_ch_rise = 0.0;
  real last_sys_rise = 0.0;
  int ch_state = CH_STOP_LOW;
  bit sys_stopped = 0;

  logic sys_clk = 0;
  logic ch_clk = 0;
  logic scan_clk = 0;
  logic sys_rst_n = 0;
  logic ch_rst_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire reg_irq;
  logic [3:0] nrz_data = 0;
  logic nrz_gate = 0;
  logic [23:0] adc_sample = 0;
  logic [3:0] adc_phase = 0;
  logic adc_valid = 0;
  wire [3:0] wr_trans;
  wire [23:0] wr_code;
  wire wr_gate;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic pin_sys_rst_n = 0;
  logic pin_ch_rst_n = 0;
  logic pin_reg_req = 0;
  logic pin_reg_we = 0;
  logic [11:0] pin_reg_addr = 0;
  logic [31:0] pin_reg_wdata = 0;
  logic [3:0] pin_nrz_data = 0;
  logic pin_nrz_gate = 0;
  logic [23:0] pin_adc_sample = 0;
  logic [3:0] pin_adc_phase = 0;
  logic pin_adc_valid = 0;
  logic pin_test_mode = 0;
  logic pin_scan_en = 0;

  // in scan test every tree carries scan_clk, the register port's included
  wire port_clk = pin_test_mode ? scan_clk : sys_clk;

  adare_wpc dut (
    .sys_clk(sys_clk),
    .ch_clk(ch_clk),
    .scan_clk(scan_clk),
    .sys_rst_n(pin_sys_rst_n),
    .ch_rst_n(pin_ch_rst_n),
    .reg_req(pin_reg_req),
    .reg_we(pin_reg_we),
    .reg_addr(pin_reg_addr),
    .reg_wdata(pin_reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .nrz_data(pin_nrz_data),
    .nrz_gate(pin_nrz_gate),
    .adc_sample(pin_adc_sample),
    .adc_phase(pin_adc_phase),
    .adc_valid(pin_adc_valid),
    .wr_trans(wr_trans),
    .wr_code(wr_code),
    .wr_gate(wr_gate),
    .test_mode(pin_test_mode),
    .scan_en(pin_scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "regs";
  int seed = 1;
  int errors = 0;
  string step = "start";
  real watchdog_ns = 200000.0;

  write_path_model write_model = new();
  capture_model capture = new();
  compute_model compute = new();
  results_model results = new();
  interrupt_model interrupts = new();

  // write path monitor
  int ch_edges = 0;
  int wp_pending = 0;
  int wp_settle = 0;
  int wp_code_skip = 4;
  bit wp_broken = 0;
  int wp_checked = 0;
  int precomp_hits[2][16];

  // capture sampler
  bit abort_expected = 0;

  // register port monitor
  bit port_checks = 0;
  bit ack_previous = 0;
  bit err_previous = 0;
  logic [31:0] rdata_previous = 0;
  bit access_we = 0;

  // register access
  real sys_step_time = -1.0;
  bit port_busy = 0;
  int access_cycles = 0;
  real access_ack_time = 0.0;
  int slowest[3] = '{0, 0, 0};
  int extra_slack = 0;

  // stimulus
  int nrz_mode = NRZ_IDLE;
  int nrz_run = 0;

  // capture events already accounted for
  int done_seen = 0;
  int short_seen = 0;
  int overflow_seen = 0;

  // pass figures
  int pass_cycles_worst = 0;
  int pass_interval_last = 0;
  logic [31:0] pass_ctrl_fields = 0;

  logic [31:0] reg_last = 0;
  bit windows_busy = 0;

  // sustained workload
  int run_first = 0;
  int runs_done = 0;
  bit run_active = 0;

  // reset sweeps and random traffic
  int cap_start_now = 0;
  bit traffic_stop = 0;
  bit traffic_running = 0;
  bit adc_stop = 0;
  bit adc_running = 0;
  logic [11:0] traffic_addr = 0;
  bit traffic_we = 0;

  // the tasks sit in a class so that the simulator compiles each of them once rather than at every call
  class testbench;

    function automatic void fail(string message);
      errors++;
      $display("MISMATCH test=%s t=%0.3f ns step=\"%s\": %s", test_name, $realtime, step, message);
      if (errors >= 25) begin
        $display("too many mismatches, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    task automatic watchdog();
      #(watchdog_ns);
      $display("MISMATCH test=%s t=%0.3f ns step=\"%s\": watchdog expired", test_name, $realtime, step);
      $display("BENCH FAIL");
      $finish;
    endtask

    task automatic sys_step();
      @(posedge port_clk);
      #(sys_skew);
      sys_step_time = $realtime;
    endtask

    task automatic ch_step();
      @(posedge ch_clk);
      #(ch_skew);
    endtask

    task automatic sys_wait(int cycles);
      repeat (cycles) sys_step();
    endtask

    task automatic ch_wait(int cycles);
      repeat (cycles) ch_step();
    endtask

    function automatic int sys_cycles_since(real t0);
      return int'(($realtime - t0) / (pin_test_mode ? scan_period : sys_period));
    endfunction

    function automatic void check_write_symbols();
      int survivors;
      int first;
      write_symbol_t expected;
      survivors = 0;
      first = -1;
      if (wp_broken) begin
        return;
      end
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        if (write_model.alive[h]) begin
          expected = write_model.expected[h];
          if (!ch_rst_n) begin
            expected.gate = 0;
            expected.trans = 0;
          end
          if (first < 0) begin
            first = h;
          end
          if (expected.checkable) begin
            if (wr_gate !== expected.gate || wr_trans !== expected.trans ||
                (wp_code_skip == 0 && wr_code !== expected.code)) begin
              write_model.alive[h] = 0;
            end
          end
          survivors += write_model.alive[h];
        end
      end
      if (survivors == 0) begin
        expected = write_model.expected[first];
        fail($sformatf("write symbols at ch_clk edge %0d: expected gate %0b trans %04b code %06h, seen gate %0b trans %04b code %06h",
                       ch_edges, expected.gate, expected.trans, expected.code, wr_gate, wr_trans, wr_code));
        wp_broken = 1;
        return;
      end
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        if (write_model.alive[h]) begin
          expected = write_model.expected[h];
          if (expected.checkable) begin
            wp_checked++;
            for (int i = 0; i < 4; i++) begin
              if (expected.trans[i]) begin
                precomp_hits[expected.source][expected.index[4 * i +: 4]]++;
              end
            end
          end
          break;
        end
      end
    endfunction

    function automatic int access_limit(logic [11:0] addr);
      if (addr < 12'h100) begin
        return LOCAL_LIMIT;
      end
      if (addr < 12'h200) begin
        return CHANNEL_LIMIT + extra_slack;
      end
      return ENGINE_LIMIT + extra_slack;
    endfunction

    function automatic void apply_channel_write(logic [11:0] addr, logic [31:0] data);
      if (addr == ADDR_WR_CTRL) begin
        write_model.source = data[0];
        write_model.enable = data[1];
      end else if (addr >= ADDR_PRECOMP && addr < ADDR_PRECOMP + 16) begin
        write_model.precomp[addr - ADDR_PRECOMP] = data[5:0];
      end
    endfunction

    task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, input int limit = 0);
      int cycles;
      int release_wait;
      bit channel_write;
      bit late;
      if ($realtime != sys_step_time) begin
        sys_step();
      end
      while (port_busy) begin
        sys_step();
      end
      port_busy = 1;
      if (limit == 0) begin
        limit = access_limit(addr);
      end
      channel_write = we && addr >= 12'h100 && addr < 12'h200;
      if (channel_write) begin
        wp_pending++;
      end
      reg_req = 1;
      reg_we = we;
      reg_addr = addr;
      reg_wdata = we ? wdata : 32'($urandom);
      cycles = 0;
      late = 0;
      do begin
        sys_step();
        if (!sys_rst_n) begin
          cycles = -RESET_SLACK;
        end else begin
          cycles++;
        end
        if (cycles > limit && !late) begin
          fail($sformatf("%s 0x%03h not acknowledged within %0d sys_clk cycles", we ? "write" : "read", addr, limit));
          late = 1;
        end
        if (cycles > limit + 4000) begin
          $display("BENCH FAIL");
          $finish;
        end
      end while (reg_ack !== 1'b1);
      rdata = reg_rdata;
      err = reg_err;
      access_cycles = cycles;
      access_ack_time = $realtime;
      if (!err && cycles > slowest[addr < 12'h100 ? 0 : (addr < 12'h200 ? 1 : 2)]) begin
        slowest[addr < 12'h100 ? 0 : (addr < 12'h200 ? 1 : 2)] = cycles;
      end
      if ($urandom_range(0, 7) == 0) begin
        sys_wait($urandom_range(1, 3));
      end
      reg_req = 0;
      reg_we = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = 32'($urandom);
      if (channel_write) begin
        if (!err) begin
          apply_channel_write(addr, wdata);
        end
        wp_settle = ch_edges + 3;
        wp_pending--;
      end
      release_wait = 0;
      while (reg_ack === 1'b1) begin
        sys_step();
        release_wait++;
        if (release_wait == 16) begin
          fail("reg_ack still high 16 cycles after reg_req fell");
        end
      end
      port_busy = 0;
    endtask

    task automatic rd(input logic [11:0] addr, output logic [31:0] data, input int limit = 0);
      bit err;
      access(0, addr, 0, data, err, limit);
      if (err) begin
        fail($sformatf("read 0x%03h refused", addr));
      end
    endtask

    task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
      logic [31:0] data;
      bit err;
      access(0, addr, 0, data, err);
      if (err) begin
        fail($sformatf("read 0x%03h %s refused", addr, what));
      end else if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("read 0x%03h %s: expected %08h under mask %08h, seen %08h", addr, what, expected & mask, mask, data));
      end
    endtask

    task automatic wr(input logic [11:0] addr, input logic [31:0] data, input int limit = 0);
      logic [31:0] rdata;
      bit err;
      access(1, addr, data, rdata, err, limit);
      if (err) begin
        fail($sformatf("write 0x%03h <- %08h refused", addr, data));
      end
    endtask

    task automatic wr_refused(input logic [11:0] addr, input logic [31:0] data, input string what = "", input int limit = 0);
      logic [31:0] rdata;
      bit err;
      access(1, addr, data, rdata, err, limit);
      if (!err) begin
        fail($sformatf("write 0x%03h <- %08h %s accepted, expected reg_err", addr, data, what));
      end
    endtask

    task automatic rd_refused(input logic [11:0] addr, input string what = "", input int limit = 0);
      logic [31:0] rdata;
      bit err;
      access(0, addr, 0, rdata, err, limit);
      if (!err) begin
        fail($sformatf("read 0x%03h %s accepted, expected reg_err", addr, what));
      end
    endtask

    // read until accepted, for accesses that may meet a channel still leaving reset
    task automatic rd_retry(input logic [11:0] addr, output logic [31:0] data, input int limit_cycles);
      bit err;
      real t0;
      t0 = $realtime;
      forever begin
        access(0, addr, 0, data, err, 80);
        if (!err) begin
          break;
        end
        if (sys_cycles_since(t0) > limit_cycles) begin
          fail($sformatf("read 0x%03h still refused %0d cycles on", addr, limit_cycles));
          break;
        end
      end
    endtask

    task automatic poll_bits(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input int limit_cycles, input string what);
      logic [31:0] data;
      real t0;
      t0 = $realtime;
      forever begin
        rd(addr, data, 80);
        if ((data & mask) == value) begin
          break;
        end
        if (sys_cycles_since(t0) > limit_cycles) begin
          fail($sformatf("%s: 0x%03h reads %08h, waited %0d sys_clk cycles for %08h under mask %08h",
                         what, addr, data, limit_cycles, value, mask));
          break;
        end
      end
    endtask

    task automatic nrz_driver();
      forever begin
        ch_step();
        case (nrz_mode)
          NRZ_IDLE: begin
            nrz_gate = 0;
            nrz_data = 4'($urandom);
          end
          NRZ_STEADY: begin
            nrz_gate = 1;
            nrz_data = nrz_nibble();
          end
          NRZ_ALTERNATE: begin
            nrz_gate = 1;
            nrz_data = 4'b0101;
          end
          default: begin
            if (nrz_run <= 0) begin
              nrz_gate = ~nrz_gate;
              nrz_run = nrz_gate ? ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : $urandom_range(10, 120))
                                 : $urandom_range(1, 6);
            end
            nrz_run--;
            nrz_data = nrz_nibble();
          end
        endcase
      end
    endtask

    function automatic logic [3:0] nrz_nibble();
      case ($urandom_range(0, 5))
        0: return 4'b0000;
        1: return 4'b1111;
        default: return 4'($urandom);
      endcase
    endfunction

    function automatic logic [23:0] sample_word(int kind);
      logic [23:0] word;
      int value;
      for (int s = 0; s < 4; s++) begin
        case (kind)
          SAMPLE_MINIMUM: value = -32;
          SAMPLE_NEGATIVE: value = -int'($urandom_range(1, 32));
          default: value = int'($urandom_range(0, 63)) - 32;
        endcase
        word[6 * s +: 6] = 6'(value);
      end
      return word;
    endfunction

    function automatic int window_cycles(int periods);
      return (periods * PATTERN_LENGTH + 3) / 4;
    endfunction

    // drives one window from a ch_clk step point and leaves adc_valid low for a gap
    task automatic drive_window(int cycles, int phase, bit random_phase, int kind, int gap = 1);
      for (int c = 0; c < cycles; c++) begin
        adc_valid = 1;
        adc_phase = random_phase ? 4'($urandom_range(0, 15)) : 4'(phase);
        adc_sample = sample_word(kind);
        ch_step();
      end
      for (int c = 0; c < gap; c++) begin
        adc_valid = 0;
        adc_phase = 4'($urandom);
        adc_sample = 24'($urandom);
        ch_step();
      end
    endtask

    // clocks and resets
    task automatic ch_stop(bit high);
      ch_state = high ? CH_STOP_HIGH : CH_STOP_LOW;
      #(ch_period * 1.5);
    endtask

    task automatic ch_start();
      ch_state = CH_RUN;
    endtask

    function automatic bit edge_near(real last_rise, real period, real after);
      real since;
      since = $realtime - last_rise;
      while (since >= period) begin
        since -= period;
      end
      return since < after || since > period - 0.06;
    endfunction

    // keep an asynchronous reset edge clear of the clock edges and of the monitors' sample points,
    // so that the monitors and the design see it in the same cycle
    task automatic reset_instant_guard(bit sys_side, bit ch_side);
      for (int n = 0; n < 100; n++) begin
        if (!(sys_side && edge_near(last_sys_rise, sys_period, 0.2)) &&
            !(ch_side && ch_state == CH_RUN && edge_near(last_ch_rise, ch_period, 0.25))) begin
          break;
        end
        #0.03;
      end
    endtask

    task automatic ch_reset_assert();
      reset_instant_guard(0, 1);
      ch_rst_n = 0;
    endtask

    task automatic ch_reset_release(int cycles);
      int first;
      first = ch_edges;
      while (ch_edges - first < cycles) begin
        ch_step();
      end
      ch_rst_n = 1;
    endtask

    task automatic ch_reset_pulse(int cycles);
      ch_reset_assert();
      ch_reset_release(cycles);
    endtask

    task automatic sys_reset_pulse(int cycles);
      sys_step();
      sys_rst_n = 0;
      sys_wait(cycles);
      sys_rst_n = 1;
    endtask

    task automatic power_on();
      step = "power-on reset";
      sys_rst_n = 0;
      ch_rst_n = 0;
      ch_start();
      sys_wait(40);
      ch_reset_release(20);
      sys_wait(12);
      sys_rst_n = 1;
      sys_wait(4);
    endtask

    // write path configuration
    task automatic configure_write_path(bit source, bit enable);
      int values[$];
      for (int v = 1; v < 64; v++) begin
        values.push_back(v);
      end
      values.shuffle();
      for (int j = 0; j < 16; j++) begin
        wr(ADDR_PRECOMP + 12'(j), {26'($urandom), 6'(values[j])});
      end
      wr(ADDR_WR_CTRL, {30'($urandom), enable, source});
    endtask

    // capture helpers
    task automatic set_eng_sel(bit value);
      wr(ADDR_CLOCK_CTRL, {31'h0, value});
      poll_bits(ADDR_STATUS, 32'h1, {31'h0, value}, 60, "STATUS.ENG_ON_CH after an ENG_SEL write");
    endtask

    task automatic clear_accumulators();
      logic [31:0] data;
      wr(ADDR_CAP_CTRL, 32'h4);
      wr_refused(ADDR_CAP_CTRL, 32'h1, "ARM while clearing");
      rd(ADDR_CAP_STATUS, data);
      if (!data[1]) begin
        fail($sformatf("CAP_STATUS %08h right after CLEAR and a refused ARM, expected CLEARING set", data));
      end
      rd_expect(ADDR_STATUS, 32'h8, 32'h8, "CAPTURE_BUSY while clearing");
      rd_refused(ADDR_ACC + 12'($urandom_range(0, 2047)), "accumulator while clearing");
      poll_bits(ADDR_CAP_STATUS, 32'h2, 32'h0, 400, "CAP_STATUS.CLEARING");
      rd_expect(ADDR_CAP_CTRL, 32'h0, 32'h7, "CAP_CTRL after CLEAR");
      capture.clear();
    endtask

    task automatic arm_capture(int start, int periods, int windows);
      wr(ADDR_CAP_START, {24'($urandom), 8'(start)});
      wr(ADDR_CAP_PERIODS, {21'($urandom), 11'(periods)});
      wr(ADDR_CAP_WINDOWS, {24'($urandom), 8'(windows)});
      capture.start = start;
      capture.periods = periods;
      capture.windows = windows;
      wr(ADDR_CAP_CTRL, 32'h1);
      capture.arm();
    endtask

    task automatic wait_capture_idle(int limit_cycles = 400);
      poll_bits(ADDR_CAP_STATUS, 32'h1, 32'h0, limit_cycles, "CAP_STATUS.ARMED at the end of a capture");
    endtask

    // checks events 0 to 3 against the capture model and clears them
    task automatic check_capture_events(bit expect_abort = 0);
      logic [31:0] data;
      logic [3:0] expected;
      expected[EV_CAPTURE_DONE] = capture.done_events != done_seen;
      expected[EV_CAPTURE_ABORT] = expect_abort;
      expected[EV_SHORT_WINDOW] = capture.short_events != short_seen;
      expected[EV_OVERFLOW] = capture.overflow_events != overflow_seen;
      rd(ADDR_IRQ_STATUS, data);
      if (data[3:0] !== expected) begin
        fail($sformatf("IRQ_STATUS capture events: expected %04b, seen %04b", expected, data[3:0]));
      end
      wr(ADDR_IRQ_STATUS, 32'hF);
      done_seen = capture.done_events;
      short_seen = capture.short_events;
      overflow_seen = capture.overflow_events;
    endtask

    task automatic check_accumulators(logic [15:0] phases, int stride = 1);
      logic [31:0] data;
      logic [31:0] expected;
      int start;
      if (!capture.known) begin
        fail("accumulator check asked for while the model does not know the contents");
        return;
      end
      for (int p = 0; p < PHASES; p++) begin
        if (phases[p]) begin
          start = stride > 1 ? $urandom_range(0, stride - 1) : 0;
          for (int a = start; a < 128; a += stride) begin
            rd(ADDR_ACC + 12'(128 * p + a), data);
            expected = capture.word(p, a / 2, a % 2);
            if (data !== expected) begin
              fail($sformatf("ACC[%0d][%0d] half %0d (positions %0d, %0d): expected %08h, seen %08h",
                             p, a / 2, a % 2, 2 * a, 2 * a + 1, expected, data));
            end
          end
        end
      end
    endtask

    // compute helpers
    task automatic configure_regressor(int r, bit mode, int lag, byte weights[CLASSES]);
      logic [11:0] base;
      int words[4] = '{4, 5, 6, 7};
      base = ADDR_LANE_CFG + 12'(8 * r);
      wr(base, {16'($urandom), 8'(lag), 7'($urandom), mode});
      if ($urandom_range(0, 3) == 0) begin
        wr(base + 12'($urandom_range(1, 3)), 32'($urandom));
      end
      compute.mode[r] = mode;
      compute.lag[r] = lag;
      for (int c = 0; c < CLASSES; c++) begin
        compute.weight[r][c] = weights[c];
      end
      // a write that reaches another word's classes shows only if that word is not written after it
      words.shuffle();
      foreach (words[n]) begin
        wr(base + 12'(words[n]), compute.weight_word(r, words[n]));
      end
    endtask

    task automatic configure_random(bit symmetric = 0);
      int lags[6] = '{0, 254, 255, 1, 128, 253};
      byte weights[CLASSES];
      bit mode;
      int lag;
      for (int r = 0; r < PASS_REGRESSORS; r++) begin
        mode = r < 12 ? r[0] : 1'($urandom);
        lag = r < 12 ? lags[r / 2] : $urandom_range(0, 255);
        for (int c = 0; c < CLASSES; c++) begin
          weights[c] = byte'($urandom_range(0, 255));
          if (symmetric && weights[c] == -128) begin
            weights[c] = -127;
          end
        end
        configure_regressor(r, mode, lag, weights);
      end
    endtask

    // a configuration whose sums are the negation of the current one
    task automatic configure_negated();
      byte weights[CLASSES];
      for (int r = 0; r < PASS_REGRESSORS; r++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (compute.mode[r]) begin
            weights[c] = -compute.weight[r][c];
          end else begin
            weights[c] = c[3] ? -1 : 1;
          end
        end
        configure_regressor(r, 1, compute.lag[r], weights);
      end
    endtask

    function automatic bit regressor_exists(int r);
      return (r % 4) < REGRESSORS;
    endfunction

    task automatic start_run(int first, int count);
      int p;
      for (int n = 0; n < count; n++) begin
        p = (first + n) % PHASES;
        for (int r = 0; r < PASS_REGRESSORS; r++) begin
          if (capture.known && regressor_exists(r)) begin
            results.start(32 * p + r, compute.pass_sum(capture, p, r));
          end else begin
            results.forget(32 * p + r);
          end
        end
      end
      wr(ADDR_PASS_CTRL, {19'($urandom), 5'(count), 4'(first), 3'($urandom), 1'b1});
      pass_ctrl_fields = {19'h0, 5'(count), 4'(first), 4'h0};
    endtask

    function automatic void finish_run_model(int first, int count);
      int p;
      for (int n = 0; n < count; n++) begin
        p = (first + n) % PHASES;
        for (int r = 0; r < PASS_REGRESSORS; r++) begin
          results.finish(32 * p + r);
        end
      end
    endfunction

    // the field only ever holds the 64-cycle spacing of back-to-back passes, or 0 before any is measured
    function automatic void check_interval_field(logic [31:0] status, string what);
      if (status[23:16] != 0 && status[23:16] != 64) begin
        fail($sformatf("PASS_STATUS.PASS_INTERVAL %0d %s, expected 0 or 64", status[23:16], what));
      end
    endfunction

    task automatic check_pass_status(int first, int count);
      logic [31:0] data;
      rd(ADDR_PASS_STATUS, data);
      if (data[0]) begin
        fail("PASS_STATUS.BUSY still set after the run");
      end
      if (data[7:4] != 4'((first + count - 1) % PHASES)) begin
        fail($sformatf("PASS_STATUS.PHASE %0d, expected %0d", data[7:4], (first + count - 1) % PHASES));
      end
      if (data[15:8] < 64) begin
        fail($sformatf("PASS_STATUS.PASS_CYCLES %0d is shorter than the 64 words of a pass", data[15:8]));
      end
      if (data[15:8] > 79) begin
        fail($sformatf("PASS_STATUS.PASS_CYCLES %0d, above the 79 cycles in which the sums must reach the hold registers", data[15:8]));
      end
      if (data[15:8] > pass_cycles_worst) begin
        pass_cycles_worst = data[15:8];
      end
      if (count > 1) begin
        pass_interval_last = data[23:16];
        if (data[23:16] != 64) begin
          fail($sformatf("PASS_STATUS.PASS_INTERVAL %0d, expected 64", data[23:16]));
        end
      end else begin
        check_interval_field(data, "after a one-pass run");
      end
    endtask

    task automatic wait_run(int first, int count, bit check_events = 1);
      logic [31:0] data;
      poll_bits(ADDR_PASS_STATUS, 32'h1, 32'h0, 64 * count + 79 + 40 + 200, "PASS_STATUS.BUSY at the end of a run");
      finish_run_model(first, count);
      check_pass_status(first, count);
      rd_expect(ADDR_PASS_CTRL, pass_ctrl_fields, 32'hFFFF_FFFF, "PASS_CTRL after the run");
      rd_expect(ADDR_STATUS, 32'h0, 32'h10, "STATUS.RUN_BUSY after the run");
      if (check_events) begin
        rd(ADDR_IRQ_STATUS, data);
        if (data[5:4] != 2'b11) begin
          fail($sformatf("IRQ_STATUS %08h after a run, expected PASS_DONE and RUN_DONE", data));
        end
        wr(ADDR_IRQ_STATUS, 32'h30);
      end
    endtask

    task automatic run_passes(int first, int count);
      start_run(first, count);
      wait_run(first, count);
    endtask

    function automatic longint result_value(logic [31:0] low, logic [31:0] high);
      longint value;
      value = {24'h0, high[7:0], low};
      if (high[7]) begin
        value |= 64'hFFFF_FF00_0000_0000;
      end
      return value;
    endfunction

    task automatic read_result(int i, output longint value);
      logic [31:0] low;
      logic [31:0] high;
      rd(ADDR_RESULTS + 12'(2 * i), low);
      rd(ADDR_RESULTS + 12'(2 * i + 1), high);
      if (high[31:8] !== {24{high[7]}}) begin
        fail($sformatf("RESULT[%0d] half 1 %08h is not bits 39:32 sign-extended", i, high));
      end
      value = result_value(low, high);
    endtask

    task automatic check_result(int i);
      longint value;
      read_result(i, value);
      if (!results.accepts(i, value)) begin
        fail($sformatf("RESULT[%0d] (phase %0d regressor %0d): expected %0d%s, seen %0d", i, i / 32, i % 32,
                       results.value[i], results.pending[i] ? " or the previous sum" : "", value));
      end
    endtask

    task automatic check_results(logic [15:0] phases);
      for (int p = 0; p < PHASES; p++) begin
        if (phases[p]) begin
          for (int r = 0; r < PASS_REGRESSORS; r++) begin
            if (regressor_exists(r)) begin
              check_result(32 * p + r);
            end
          end
        end
      end
    endtask

    // interrupt helpers
    task automatic check_irq_line(int event_bit, string what);
      logic [31:0] status;
      rd(ADDR_IRQ_STATUS, status);
      if (!status[event_bit]) begin
        fail($sformatf("IRQ_STATUS %08h: %s did not set bit %0d", status, what, event_bit));
        return;
      end
      wr(ADDR_IRQ_ENABLE, 32'h0);
      sys_wait(2);
      if (reg_irq !== 1'b0) begin
        fail($sformatf("reg_irq high with IRQ_ENABLE 0 (%s)", what));
      end
      wr(ADDR_IRQ_ENABLE, 32'h1 << event_bit);
      sys_wait(2);
      if (reg_irq !== 1'b1) begin
        fail($sformatf("reg_irq low with %s pending and enabled", what));
      end
      wr(ADDR_IRQ_ENABLE, 32'h7F & ~(32'h1 << event_bit));
      sys_wait(2);
      rd(ADDR_IRQ_STATUS, status);
      if (reg_irq !== |(status[6:0] & ~(7'h1 << event_bit))) begin
        fail($sformatf("reg_irq %0b with IRQ_STATUS %08h and %s masked", reg_irq, status, what));
      end
      wr(ADDR_IRQ_STATUS, {25'($urandom), 7'h1 << event_bit});
      rd(ADDR_IRQ_STATUS, status);
      if (status[event_bit]) begin
        fail($sformatf("IRQ_STATUS bit %0d (%s) not cleared by writing 1", event_bit, what));
      end
      wr(ADDR_IRQ_ENABLE, 32'h1 << event_bit);
      sys_wait(2);
      if (reg_irq !== 1'b0) begin
        fail($sformatf("reg_irq still high after %s was cleared", what));
      end
      wr(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    // test selection
    function automatic real test_time_limit(string name);
      case (name)
        "regs": return 60000.0;
        "write_path": return 60000.0;
        "capture": return 400000.0;
        "compute": return 150000.0;
        "workload": return 200000.0;
        "resets": return 200000.0;
        "clocks": return 150000.0;
        "collide": return 150000.0;
        "scan": return 150000.0;
        "switched": return 100000.0;
        default: return 10000.0;
      endcase
    endfunction

    task automatic run_test(string name);
      case (name)
        "regs": test_regs();
        "write_path": test_write_path();
        "capture": test_capture();
        "compute": test_compute();
        "workload": test_workload();
        "resets": test_resets();
        "clocks": test_clocks();
        "collide": test_collide();
        "scan": test_scan();
        "switched": test_switched();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // registers, refusals, unmapped addresses and interrupts
    task automatic test_regs();
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] again;
      logic [11:0] addr;
      int index;
      logic [11:0] unmapped[$];
      int starts[4] = '{0, 254, 17, 200};
      int periods[4] = '{1, 1024, 513, 3};
      int bad_periods[4] = '{0, 1025, 2047, 1536};
      int windows[3] = '{1, 255, 77};
      int several[4] = '{3, 5, 6, 7};
      int bad_counts[4] = '{0, 17, 31, 24};
      logic [11:0] read_only[4] = '{ADDR_ID, ADDR_STATUS, ADDR_CAP_STATUS, ADDR_PASS_STATUS};
      power_on();

      step = "reset values";
      rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID");
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL");
      rd_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS");
      rd_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
      rd_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
      rd_expect(ADDR_RESULTS + 12'(2 * $urandom_range(0, 511) + 1), 32'h0, 32'hFFFF_FFFF, "RESULT half 1 before any half-0 read");
      rd_expect(ADDR_WR_CTRL, 32'h0, 32'hFFFF_FFFF, "WR_CTRL");
      for (int j = 0; j < 16; j++) begin
        rd_expect(ADDR_PRECOMP + 12'(j), 32'h0, 32'hFFFF_FFFF, $sformatf("PRECOMP[%0d]", j));
      end
      rd_expect(ADDR_CAP_CTRL, 32'h0, 32'hFFFF_FFFF, "CAP_CTRL");
      rd_expect(ADDR_CAP_START, 32'h0, 32'hFFFF_FFFF, "CAP_START");
      rd_expect(ADDR_CAP_PERIODS, 32'h1, 32'hFFFF_FFFF, "CAP_PERIODS");
      rd_expect(ADDR_CAP_WINDOWS, 32'h1, 32'hFFFF_FFFF, "CAP_WINDOWS");
      rd_expect(ADDR_CAP_STATUS, 32'h0, 32'hFFFF_FFFF, "CAP_STATUS");
      rd_expect(ADDR_PASS_CTRL, 32'h0, 32'hFFFF_FFFF, "PASS_CTRL");
      rd_expect(ADDR_PASS_STATUS, 32'h0, 32'hFFFF_FFFF, "PASS_STATUS");

      step = "read-write registers";
      repeat (4) begin
        value = $urandom;
        wr(ADDR_IRQ_ENABLE, value);
        rd_expect(ADDR_IRQ_ENABLE, value & IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE");
      end
      wr(ADDR_IRQ_ENABLE, 32'h0);
      wr(ADDR_CLOCK_CTRL, 32'hFFFF_FFFC);
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after a write of undefined bits");
      repeat (4) begin
        value = $urandom;
        wr(ADDR_WR_CTRL, value);
        rd_expect(ADDR_WR_CTRL, value & 32'h3, 32'hFFFF_FFFF, "WR_CTRL");
      end
      for (int j = 0; j < 16; j++) begin
        value = $urandom;
        wr(ADDR_PRECOMP + 12'(j), value);
        rd_expect(ADDR_PRECOMP + 12'(j), value & 32'h3F, 32'hFFFF_FFFF, $sformatf("PRECOMP[%0d]", j));
      end
      foreach (starts[i]) begin
        value = {24'($urandom), 8'(starts[i])};
        wr(ADDR_CAP_START, value);
        rd_expect(ADDR_CAP_START, value & 32'hFF, 32'hFFFF_FFFF, "CAP_START");
      end
      wr_refused(ADDR_CAP_START, {24'($urandom), 8'd255}, "CAP_START = 255");
      rd_expect(ADDR_CAP_START, 32'd200, 32'hFFFF_FFFF, "CAP_START after a refused write");
      foreach (periods[i]) begin
        value = {21'($urandom), 11'(periods[i])};
        wr(ADDR_CAP_PERIODS, value);
        rd_expect(ADDR_CAP_PERIODS, value & 32'h7FF, 32'hFFFF_FFFF, "CAP_PERIODS");
      end
      foreach (bad_periods[i]) begin
        wr_refused(ADDR_CAP_PERIODS, {21'($urandom), 11'(bad_periods[i])}, "CAP_PERIODS out of range");
      end
      rd_expect(ADDR_CAP_PERIODS, 32'd3, 32'hFFFF_FFFF, "CAP_PERIODS after refused writes");
      foreach (windows[i]) begin
        value = {24'($urandom), 8'(windows[i])};
        wr(ADDR_CAP_WINDOWS, value);
        rd_expect(ADDR_CAP_WINDOWS, value & 32'hFF, 32'hFFFF_FFFF, "CAP_WINDOWS");
      end
      wr_refused(ADDR_CAP_WINDOWS, {24'($urandom), 8'd0}, "CAP_WINDOWS = 0");
      rd_expect(ADDR_CAP_WINDOWS, 32'd77, 32'hFFFF_FFFF, "CAP_WINDOWS after a refused write");

      step = "refused control writes";
      foreach (several[i]) begin
        wr_refused(ADDR_CAP_CTRL, {29'($urandom), 3'(several[i])}, "CAP_CTRL with several bits");
      end
      wr_refused(ADDR_CAP_CTRL, 32'h1, "ARM with eng_clk on sys_clk");
      wr(ADDR_CAP_CTRL, 32'h2);
      rd_expect(ADDR_CAP_CTRL, 32'h0, 32'hFFFF_FFFF, "CAP_CTRL after ABORT with no capture");
      rd_expect(ADDR_CAP_STATUS, 32'h0, 32'hFFFF_FFFF, "CAP_STATUS after ABORT with no capture");
      foreach (bad_counts[i]) begin
        wr_refused(ADDR_PASS_CTRL, {19'($urandom), 5'(bad_counts[i]), 4'($urandom), 3'($urandom), 1'b1}, "PASS_CTRL START with a bad count");
      end
      wr(ADDR_PASS_CTRL, {19'($urandom), 5'($urandom), 4'($urandom), 3'($urandom), 1'b0});
      rd_expect(ADDR_PASS_STATUS, 32'h0, 32'h1, "PASS_STATUS.BUSY after a write without START");
      rd_expect(ADDR_PASS_CTRL, 32'h0, 32'hFFFF_FFFF, "PASS_CTRL after refused STARTs and a write without START");
      rd_expect(ADDR_STATUS, 32'h0, 32'h18, "STATUS busy bits");
      wr_refused(ADDR_CLOCK_CTRL, 32'h2, "FORCE_SYS with ch_clk running");
      wr_refused(ADDR_CLOCK_CTRL, 32'h3, "FORCE_SYS and ENG_SEL with ch_clk running");
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after refused writes");
      rd_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after refused writes");

      step = "read-only registers and memories";
      foreach (read_only[i]) begin
        wr_refused(read_only[i], 32'($urandom), "to a read-only register");
      end
      rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after a write");
      rd_expect(ADDR_PASS_STATUS, 32'h0, 32'hFFFF_FFFF, "PASS_STATUS after a write");
      repeat (3) begin
        addr = ADDR_RESULTS + 12'($urandom_range(0, 1023));
        rd(addr & 12'hFFE, again);
        rd(addr, data);
        wr_refused(addr, ~data, "to the results memory");
        rd(addr & 12'hFFE, again);
        rd(addr, again);
        if (again !== data) begin
          fail($sformatf("RESULT word 0x%03h changed by a refused write: %08h then %08h", addr, data, again));
        end
        addr = ADDR_ACC + 12'($urandom_range(0, 2047));
        rd(addr, data);
        wr_refused(addr, ~data, "to the accumulators");
        rd(addr, again);
        if (again !== data) begin
          fail($sformatf("ACC word 0x%03h changed by a refused write: %08h then %08h", addr, data, again));
        end
      end
      repeat (8) begin
        rd_expect(ADDR_LANE_CFG + 12'($urandom_range(0, 255)), 32'h0, 32'hFFFF_FFFF, "lane configuration read");
      end

      step = "unmapped addresses";
      unmapped = '{12'h005, 12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h080, 12'h0FF,
                   12'h101, 12'h102, 12'h10F, 12'h120, 12'h121, 12'h130, 12'h180, 12'h1FF,
                   12'h205, 12'h206, 12'h207, 12'h20A, 12'h20B, 12'h20F, 12'h210, 12'h240, 12'h2FF};
      repeat (4) begin
        unmapped.push_back(12'($urandom_range(12'h005, 12'h0FF)));
        unmapped.push_back(12'($urandom_range(12'h120, 12'h1FF)));
        unmapped.push_back(12'($urandom_range(12'h20A, 12'h2FF)));
      end
      foreach (unmapped[i]) begin
        rd_refused(unmapped[i], "unmapped");
        wr_refused(unmapped[i], 32'($urandom), "unmapped");
      end
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after unmapped writes");
      rd_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");

      step = "ENG_SEL both ways";
      set_eng_sel(1);
      rd_expect(ADDR_CLOCK_CTRL, 32'h1, 32'hFFFF_FFFF, "CLOCK_CTRL in capture mode");
      rd_expect(ADDR_CAP_WINDOWS, 32'd77, 32'hFFFF_FFFF, "CAP_WINDOWS in capture mode");
      set_eng_sel(0);
      rd_expect(ADDR_CAP_START, 32'd200, 32'hFFFF_FFFF, "CAP_START in compute mode");

      step = "PASS_DONE and RUN_DONE in compute mode";
      start_run(11, 2);
      rd(ADDR_PASS_STATUS, value);
      check_interval_field(value, "in the first pass of a run");
      rd_expect(ADDR_STATUS, 32'h10, 32'h10, "STATUS.RUN_BUSY during a run");
      rd_expect(ADDR_PASS_CTRL, pass_ctrl_fields | 32'h1, 32'hFFFF_FFFF, "PASS_CTRL during a run");
      wr_refused(ADDR_PASS_CTRL, {19'h0, 5'd1, 4'd0, 4'h1}, "START during a run");
      wait_run(11, 2, 0);
      wr(ADDR_PASS_CTRL, {19'($urandom), 5'($urandom), 4'($urandom), 3'($urandom), 1'b0});
      rd_expect(ADDR_PASS_CTRL, pass_ctrl_fields, 32'hFFFF_FFFF, "PASS_CTRL after a write without START");
      check_irq_line(EV_PASS_DONE, "PASS_DONE");
      check_irq_line(EV_RUN_DONE, "RUN_DONE");

      step = "PASS_DONE and RUN_DONE in capture mode";
      set_eng_sel(1);
      start_run(15, 3);
      wait_run(15, 3, 0);
      check_irq_line(EV_PASS_DONE, "PASS_DONE in capture mode");
      check_irq_line(EV_RUN_DONE, "RUN_DONE in capture mode");
      set_eng_sel(0);

      step = "CH_CLK_LOST in compute mode";
      ch_stop(0);
      poll_bits(ADDR_STATUS, 32'h2, 32'h0, 30, "STATUS.CH_CLK_ACTIVE with ch_clk stopped");
      check_irq_line(EV_CH_CLK_LOST, "CH_CLK_LOST");
      rd_refused(ADDR_WR_CTRL, "channel register with ch_clk absent", REFUSAL_LIMIT + 1);
      wr_refused(ADDR_WR_CTRL, {30'h0, write_model.enable, write_model.source}, "channel register with ch_clk absent", REFUSAL_LIMIT + 1);
      rd_expect(ADDR_CAP_START, 32'd200, 32'hFFFF_FFFF, "CAP_START with ch_clk absent in compute mode");
      ch_start();
      poll_bits(ADDR_STATUS, 32'h2, 32'h2, 20, "STATUS.CH_CLK_ACTIVE after ch_clk restarts");
      ch_wait(8);
      rd_expect(ADDR_WR_CTRL, {30'h0, write_model.enable, write_model.source}, 32'hFFFF_FFFF, "WR_CTRL after ch_clk restarts");
      rd_expect(ADDR_IRQ_STATUS, 32'h0, 32'h7F, "IRQ_STATUS at the end");
    endtask

    // write path
    task automatic channel_reset_checked(int cycles);
      real fall;
      ch_reset_assert();
      fall = $realtime;
      #0.05;
      if (wr_gate !== 1'b0 || wr_trans !== 4'b0) begin
        fail("wr_gate or wr_trans not low right after ch_rst_n fell");
      end
      sys_wait(5);
      rd_expect(ADDR_STATUS, 32'h4, 32'h4, "STATUS.CH_IN_RESET 5 sys_clk cycles after ch_rst_n fell");
      rd_refused(ADDR_WR_CTRL, "channel register in reset", REFUSAL_LIMIT + 1);
      if (ch_state != CH_RUN) begin
        sys_wait(10);
        if (wr_gate !== 1'b0 || wr_trans !== 4'b0) begin
          fail("wr_gate or wr_trans not low in reset with ch_clk stopped");
        end
        ch_start();
      end
      ch_reset_release(cycles);
      sys_wait(9);
      rd_expect(ADDR_STATUS, 32'h0, 32'h4, "STATUS.CH_IN_RESET 9 sys_clk cycles after ch_rst_n rose");
    endtask

    task automatic stopped_clock_reset(bit high);
      configure_write_path(1, 1);
      nrz_mode = NRZ_ALTERNATE;
      ch_wait(12);
      ch_stop(high);
      #(real'($urandom_range(0, 400)) / 1000.0);
      if (wr_gate !== 1'b1 || wr_trans !== 4'hF) begin
        fail($sformatf("before the reset with ch_clk stopped: wr_gate %0b wr_trans %04b, expected 1 and 1111", wr_gate, wr_trans));
      end
      channel_reset_checked(16 + $urandom_range(0, 3));
      rd_retry(ADDR_WR_CTRL, reg_last, 40);
      if (reg_last !== 32'h0) begin
        fail($sformatf("WR_CTRL %08h after a channel reset, expected 0", reg_last));
      end
      nrz_mode = NRZ_RANDOM;
    endtask

    task automatic test_write_path();
      int missing;
      step = "ch_clk not started and ch_rst_n low";
      sys_rst_n = 0;
      ch_rst_n = 0;
      sys_wait(60);
      if (wr_gate !== 1'b0 || wr_trans !== 4'b0) begin
        fail("wr_gate or wr_trans not low before ch_clk starts");
      end
      power_on();

      step = "pattern source";
      configure_write_path(0, 1);
      nrz_mode = NRZ_RANDOM;
      ch_wait(1500);
      nrz_mode = NRZ_STEADY;
      ch_wait(300);

      step = "nrz source";
      wr(ADDR_WR_CTRL, 32'h3);
      nrz_mode = NRZ_RANDOM;
      ch_wait(1200);

      step = "ENABLE low";
      wr(ADDR_WR_CTRL, 32'h1);
      nrz_mode = NRZ_STEADY;
      ch_wait(60);
      if (wr_gate !== 1'b0) begin
        fail("wr_gate high with WR_CTRL.ENABLE 0");
      end
      wr(ADDR_WR_CTRL, 32'h0);
      ch_wait(40);

      step = "table rewrites while writing";
      wr(ADDR_WR_CTRL, 32'h2);
      nrz_mode = NRZ_RANDOM;
      repeat (6) begin
        wr(ADDR_PRECOMP + 12'($urandom_range(0, 15)), 32'($urandom));
        ch_wait($urandom_range(5, 60));
      end
      wr(ADDR_WR_CTRL, 32'h3);
      ch_wait(400);

      step = "ch_rst_n with ch_clk running";
      channel_reset_checked(16);
      rd_retry(ADDR_WR_CTRL, reg_last, 40);
      if (reg_last !== 32'h0) begin
        fail($sformatf("WR_CTRL %08h after a channel reset, expected 0", reg_last));
      end
      for (int j = 0; j < 16; j++) begin
        rd_expect(ADDR_PRECOMP + 12'(j), 32'h0, 32'hFFFF_FFFF, "PRECOMP after a channel reset");
      end
      configure_write_path(0, 1);
      nrz_mode = NRZ_RANDOM;
      ch_wait(800);

      step = "ch_rst_n with ch_clk stopped high";
      stopped_clock_reset(1);
      configure_write_path(0, 1);
      ch_wait(400);

      step = "ch_rst_n with ch_clk stopped low";
      stopped_clock_reset(0);
      configure_write_path(1, 1);
      ch_wait(600);

      step = "table coverage";
      missing = 0;
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 16; j++) begin
          if (precomp_hits[s][j] == 0) begin
            fail($sformatf("PRECOMP[%0d] never checked with SOURCE %0d", j, s));
          end
        end
      end
      for (int h = 0; h < RELEASE_HYPOTHESES; h++) begin
        if (write_model.alive[h]) begin
          note($sformatf("channel reset release matched at ch_clk edge %0d after ch_rst_n rose", h + 1));
          break;
        end
      end
    endtask

    // capture
    task automatic capture_refusals();
      rd_expect(ADDR_CAP_CTRL, 32'h1, 32'hFFFF_FFFF, "CAP_CTRL while armed");
      rd_expect(ADDR_CAP_STATUS, 32'h1, 32'h3, "CAP_STATUS while armed");
      rd_expect(ADDR_STATUS, 32'h8, 32'h18, "STATUS busy bits while armed");
      rd_refused(ADDR_ACC + 12'($urandom_range(0, 2047)), "accumulator while armed");
      wr_refused(ADDR_CAP_CTRL, 32'h1, "ARM while armed");
      wr_refused(ADDR_CAP_CTRL, 32'h4, "CLEAR while armed");
      wr_refused(ADDR_CAP_START, 32'($urandom_range(0, 254)), "CAP_START while armed");
      wr_refused(ADDR_CAP_PERIODS, 32'($urandom_range(1, 1024)), "CAP_PERIODS while armed");
      wr_refused(ADDR_CAP_WINDOWS, 32'($urandom_range(1, 255)), "CAP_WINDOWS while armed");
      wr_refused(ADDR_PASS_CTRL, {19'h0, 5'd1, 4'($urandom), 4'h1}, "START while armed");
      wr_refused(ADDR_CLOCK_CTRL, 32'h0, "ENG_SEL change while armed");
      rd_expect(ADDR_CLOCK_CTRL, 32'h1, 32'hFFFF_FFFF, "CLOCK_CTRL after a refused switch");
      rd_expect(ADDR_CAP_START, 32'(capture.start), 32'hFFFF_FFFF, "CAP_START after a refused write");
    endtask

    task automatic check_windows(int expected);
      logic [31:0] data;
      rd(ADDR_CAP_STATUS, data);
      if (data[15:8] != 8'(expected) || data[1:0] != 2'b00) begin
        fail($sformatf("CAP_STATUS %08h, expected WINDOWS %0d and idle", data, expected));
      end
    endtask

    task automatic refused_reads_while_armed();
      while (windows_busy) begin
        sys_wait($urandom_range(10, 40));
        if (windows_busy) begin
          rd_refused(ADDR_ACC + 12'($urandom_range(0, 2047)), "accumulator during a window");
        end
      end
    endtask

    task automatic fill_accumulators(int periods, int kind = SAMPLE_RANDOM);
      int order[PHASES];
      set_eng_sel(1);
      clear_accumulators();
      arm_capture($urandom_range(0, 254), periods, PHASES + 2);
      ch_step();
      ch_wait(4);
      foreach (order[p]) begin
        order[p] = p;
      end
      order.shuffle();
      foreach (order[p]) begin
        drive_window(window_cycles(periods) + $urandom_range(0, 6), order[p], 0, kind, $urandom_range(1, 4));
      end
      drive_window(window_cycles(periods), 0, 1, kind, 2);
      drive_window(window_cycles(periods) + 3, 0, 1, kind, 2);
      wait_capture_idle();
      check_windows(PHASES + 2);
      check_capture_events();
    endtask

    task automatic test_capture();
      int phase;
      int start;
      int short_length;
      power_on();
      configure_write_path(0, 1);
      nrz_mode = NRZ_RANDOM;

      step = "clear";
      set_eng_sel(1);
      clear_accumulators();

      step = "four windows of one period";
      arm_capture($urandom_range(0, 254), 1, 4);
      capture_refusals();
      ch_step();
      ch_wait(4);
      windows_busy = 1;
      fork
        begin
          drive_window(window_cycles(1), 3, 0, SAMPLE_RANDOM, 3);
          drive_window(window_cycles(1) + 17, 0, 1, SAMPLE_RANDOM, 1);
          windows_busy = 0;
          drive_window(window_cycles(1) + 1, 15, 0, SAMPLE_RANDOM, 5);
          drive_window(window_cycles(1), 0, 0, SAMPLE_RANDOM, 2);
        end
        refused_reads_while_armed();
      join
      wait_capture_idle();
      check_windows(4);
      check_capture_events();
      check_accumulators(16'hFFFF, 2);

      step = "three windows of three periods from position 254";
      arm_capture(254, 3, 3);
      ch_step();
      ch_wait(3);
      drive_window(window_cycles(3), 7, 0, SAMPLE_RANDOM, 1);
      drive_window(window_cycles(3) + 30, 0, 1, SAMPLE_RANDOM, 7);
      drive_window(window_cycles(3) + 2, 12, 0, SAMPLE_RANDOM, 2);
      wait_capture_idle();
      check_windows(3);
      rd_expect(ADDR_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS after a capture");
      check_irq_line(EV_CAPTURE_DONE, "CAPTURE_DONE");
      done_seen = capture.done_events;
      check_capture_events();
      check_accumulators(16'h1080 | 16'h0001 << $urandom_range(0, 15));

      step = "window already open when armed";
      start = $urandom_range(0, 254);
      wr(ADDR_CAP_START, start);
      wr(ADDR_CAP_PERIODS, 2);
      wr(ADDR_CAP_WINDOWS, 1);
      capture.start = start;
      capture.periods = 2;
      capture.windows = 1;
      ch_step();
      fork
        drive_window(200, 9, 0, SAMPLE_RANDOM, 6);
        begin
          ch_wait(10);
          wr(ADDR_CAP_CTRL, 32'h1);
          capture.arm();
        end
      join
      drive_window(window_cycles(2), 10, 0, SAMPLE_RANDOM, 3);
      wait_capture_idle();
      check_windows(1);
      check_capture_events();
      check_accumulators(16'h0600);

      step = "window that closes early";
      arm_capture($urandom_range(0, 254), 2, 3);
      ch_step();
      ch_wait(3);
      short_length = $urandom_range(2, window_cycles(2) - 1);
      drive_window(window_cycles(2), 4, 0, SAMPLE_RANDOM, 2);
      drive_window(short_length, 5, 0, SAMPLE_RANDOM, 4);
      drive_window(window_cycles(2), 6, 0, SAMPLE_RANDOM, 2);
      wait_capture_idle();
      check_windows(1);
      rd_expect(ADDR_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS after a short window");
      check_irq_line(EV_SHORT_WINDOW, "SHORT_WINDOW");
      short_seen = capture.short_events;
      check_capture_events();
      check_accumulators(16'h0070);
      note($sformatf("short window of %0d cycles", short_length));

      step = "ABORT";
      arm_capture($urandom_range(0, 254), 1, 3);
      ch_step();
      ch_wait(3);
      drive_window(window_cycles(1) + 5, 11, 0, SAMPLE_RANDOM, 4);
      wr(ADDR_CAP_CTRL, 32'h2);
      capture.lose();
      rd_expect(ADDR_CAP_STATUS, 32'h100, 32'hFF03, "CAP_STATUS after ABORT");
      check_irq_line(EV_CAPTURE_ABORT, "CAPTURE_ABORT");
      ch_step();
      drive_window(window_cycles(1), 11, 0, SAMPLE_RANDOM, 2);
      check_capture_events();
      check_accumulators(16'h0800);

      step = "1,024 periods of -32";
      clear_accumulators();
      phase = $urandom_range(0, 15);
      wr_refused(ADDR_CAP_PERIODS, 32'd1025, "CAP_PERIODS = 1,025");
      arm_capture($urandom_range(0, 254), 1024, 1);
      rd_expect(ADDR_CAP_PERIODS, 32'd1024, 32'hFFFF_FFFF, "CAP_PERIODS");
      wr_refused(ADDR_CAP_PERIODS, 32'd1025, "CAP_PERIODS = 1,025 while armed");
      ch_step();
      ch_wait(3);
      drive_window(window_cycles(1024) + 4, phase, 0, SAMPLE_MINIMUM, 2);
      wait_capture_idle();
      check_windows(1);
      check_capture_events();
      rd_expect(ADDR_CAP_PERIODS, 32'd1024, 32'hFFFF_FFFF, "CAP_PERIODS after the capture");
      for (int k = 0; k < PATTERN_LENGTH; k++) begin
        if (capture.acc[phase][k] != -32768) begin
          fail($sformatf("model: position %0d holds %0d after 1,024 periods", k, capture.acc[phase][k]));
        end
      end
      check_accumulators(16'h1 << phase);

      // CAPTURE_DONE says that the last window has been accumulated, so the
      // OVERFLOW of its last additions is set by then. At a quarter of the outer
      // zone's rate an engine cycle is long enough for a read to tell them apart.
      step = "overflow in the last cycle of a capture, ch_clk at a quarter rate";
      ch_period = 4 * 1.176;
      extra_slack = 100;
      start = $urandom_range(0, 254);
      arm_capture(start, 1, 1);
      wr(ADDR_IRQ_ENABLE, 32'h1 << EV_CAPTURE_DONE);
      ch_step();
      ch_wait(3);
      fork
        begin
          for (int c = 0; c < window_cycles(1); c++) begin
            adc_valid = 1;
            adc_phase = 4'(phase);
            adc_sample = c == window_cycles(1) - 1 ? {4{6'h3F}} : 24'h0;
            ch_step();
          end
          adc_valid = 0;
          adc_sample = 24'($urandom);
          ch_wait(2);
        end
        begin
          int waited;
          logic [31:0] status;
          waited = 0;
          while (reg_irq !== 1'b1 && waited < 4000) begin
            sys_step();
            waited++;
          end
          if (reg_irq !== 1'b1) begin
            fail("CAPTURE_DONE did not raise reg_irq");
          end else begin
            rd(ADDR_IRQ_STATUS, status);
            if (!status[EV_CAPTURE_DONE] || !status[EV_OVERFLOW]) begin
              fail($sformatf("IRQ_STATUS %08h as reg_irq rose for CAPTURE_DONE, expected OVERFLOW of the last additions set too", status));
            end
          end
        end
      join
      wr(ADDR_IRQ_ENABLE, 32'h0);
      wait_capture_idle();
      check_windows(1);
      check_capture_events();
      ch_period = 1.176;
      extra_slack = 0;
      check_accumulators(16'h1 << phase, 4);

      step = "overflow";
      arm_capture($urandom_range(0, 254), 1, 1);
      ch_step();
      ch_wait(3);
      drive_window(window_cycles(1), phase, 0, SAMPLE_NEGATIVE, 2);
      wait_capture_idle();
      rd_expect(ADDR_IRQ_STATUS, 32'h9, 32'hF, "IRQ_STATUS after an overflowing capture");
      check_irq_line(EV_OVERFLOW, "OVERFLOW");
      overflow_seen = capture.overflow_events;
      check_capture_events();
      check_accumulators(16'h1 << phase);

      step = "pass in capture mode";
      configure_random(0);
      run_passes(phase, 1);
      check_results(16'h1 << phase);
      set_eng_sel(0);
    endtask

    // compute
    task automatic latch_checks();
      int negative;
      int positive;
      logic [31:0] low;
      logic [31:0] high;
      negative = -1;
      positive = -1;
      for (int i = 0; i < 512; i++) begin
        if (results.known[i] && !results.pending[i]) begin
          if (results.value[i] < 0 && negative < 0) begin
            negative = i;
          end
          if (results.value[i] >= 0 && positive < 0) begin
            positive = i;
          end
        end
      end
      if (negative < 0 || positive < 0) begin
        fail("no negative and non-negative sums to check the high-word latch with");
        return;
      end
      rd(ADDR_RESULTS + 12'(2 * negative), low);
      if (low !== results.value[negative][31:0]) begin
        fail($sformatf("RESULT[%0d] half 0 %08h, expected %08h", negative, low, results.value[negative][31:0]));
      end
      rd_expect(ADDR_RESULTS + 12'(2 * positive + 1), 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                $sformatf("half 1 of RESULT[%0d] after a half-0 read of the negative RESULT[%0d]", positive, negative));
      rd_expect(ADDR_RESULTS + 12'(2 * negative + 1), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "half 1 read twice");
      rd(ADDR_RESULTS + 12'(2 * positive), low);
      if (low !== results.value[positive][31:0]) begin
        fail($sformatf("RESULT[%0d] half 0 %08h, expected %08h", positive, low, results.value[positive][31:0]));
      end
      rd_expect(ADDR_RESULTS + 12'(2 * negative + 1), 32'h0, 32'hFFFF_FFFF,
                $sformatf("half 1 of RESULT[%0d] after a half-0 read of the positive RESULT[%0d]", negative, positive));
    endtask

    task automatic test_compute();
      int first;
      byte weights[CLASSES];
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;

      step = "RESULT half 1 after reset";
      rd_expect(ADDR_RESULTS + 12'(2 * $urandom_range(0, 511) + 1), 32'h0, 32'hFFFF_FFFF, "RESULT half 1 before any half-0 read");

      step = "accumulators from a capture over all 16 phases";
      fill_accumulators(1);
      set_eng_sel(0);

      step = "run over all 16 phases";
      configure_random(1);
      first = $urandom_range(0, 15);
      run_passes(first, 16);
      check_results(16'hFFFF);

      step = "high-word latch";
      latch_checks();

      step = "back-to-back runs";
      configure_random(0);
      first = $urandom_range(0, 15);
      start_run(first, 16);
      wait_run(first, 16);
      start_run((first + 5) % PHASES, 16);
      wait_run((first + 5) % PHASES, 16);
      check_results(16'hFFFF);

      step = "runs across phase 15";
      configure_random(0);
      run_passes(14, 5);
      check_results(16'hC007);
      run_passes(7, 1);
      check_results(16'h0080);

      step = "extreme weights";
      for (int r = 0; r < PASS_REGRESSORS; r++) begin
        for (int c = 0; c < CLASSES; c++) begin
          weights[c] = ((r + c) % 3 == 0) ? -128 : ((r + c) % 3 == 1 ? 127 : byte'($urandom));
        end
        configure_regressor(r, 1, (r * 37) % 256, weights);
      end
      run_passes(9, 3);
      check_results(16'h0E00);

      step = "larger sums from two periods a window";
      fill_accumulators(2);
      set_eng_sel(0);
      configure_random(0);
      first = $urandom_range(0, 15);
      run_passes(first, 16);
      check_results(16'hFFFF);
      latch_checks();
    endtask

    task automatic service_run(bit restart);
      if (run_active && reg_irq === 1'b1) begin
        wr(ADDR_IRQ_STATUS, 32'h30);
        finish_run_model(run_first, PHASES);
        check_pass_status(run_first, PHASES);
        runs_done++;
        run_active = 0;
        if (restart) begin
          run_first = $urandom_range(0, 15);
          start_run(run_first, PHASES);
          run_active = 1;
        end
      end
    endtask

    task automatic timed_run(int first, int count, output int cycles);
      int waited;
      start_run(first, count);
      waited = 0;
      while (reg_irq !== 1'b1) begin
        sys_step();
        waited++;
        if (waited > 64 * count + 400) begin
          fail("RUN_DONE did not raise reg_irq");
          break;
        end
      end
      cycles = int'(($realtime - access_ack_time) / sys_period);
      wr(ADDR_IRQ_STATUS, 32'h30);
      finish_run_model(first, count);
      check_pass_status(first, count);
    endtask

    task automatic test_workload();
      int single;
      int full;
      int measured;
      int order[$];
      int target;
      real busy_start;
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;

      step = "capture over all 16 phases";
      fill_accumulators(2);
      set_eng_sel(0);
      configure_random(0);
      wr(ADDR_IRQ_ENABLE, 32'h1 << EV_RUN_DONE);

      step = "pass interval from the register port";
      timed_run(0, 1, single);
      timed_run(0, PHASES, full);
      measured = (full - single + 7) / 15;
      note($sformatf("start-to-reg_irq: %0d sys_clk cycles for one pass, %0d for sixteen", single, full));
      if (full - single != 15 * 64) begin
        fail($sformatf("sixteen passes took %0d sys_clk cycles more than one, expected 15 x 64", full - single));
      end

      step = "sustained runs";
      busy_start = $realtime;
      for (int c = 0; c < 3; c++) begin
        if (c > 0) begin
          configure_random(c % 2);
        end
        run_first = $urandom_range(0, 15);
        start_run(run_first, PHASES);
        run_active = 1;
        target = runs_done + 1;
        while (runs_done < target) begin
          sys_step();
          service_run(1);
        end
        order.delete();
        for (int i = 0; i < 512; i++) begin
          if (regressor_exists(i % 32)) begin
            order.push_back(i);
          end
        end
        order.shuffle();
        foreach (order[n]) begin
          service_run(1);
          check_result(order[n]);
        end
        while (run_active) begin
          sys_step();
          service_run(0);
        end
      end
      note($sformatf("%0d runs of 16 passes in %0.1f ns", runs_done, $realtime - busy_start));
      $display("FIGURE pass_cycles %0d", pass_cycles_worst);
      $display("FIGURE pass_interval %0d", pass_interval_last);
      $display("FIGURE pass_interval_port %0d", measured);
      wr(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    // collisions
    task automatic irq_clear_sweep(int early, int late, int phase);
      int latency;
      int seen_at;
      int ack_at;
      int cleared;
      int kept;
      logic [31:0] data;
      cleared = 0;
      kept = 0;
      wr(ADDR_IRQ_ENABLE, 32'h30);
      wr(ADDR_IRQ_STATUS, 32'h7F);
      start_run(phase, 1);
      latency = 0;
      while (reg_irq !== 1'b1 && latency < 600) begin
        sys_step();
        latency++;
      end
      wr(ADDR_IRQ_STATUS, 32'h30);
      wait_run(phase, 1, 0);
      for (int d = latency - early; d <= latency + late; d++) begin
        start_run(phase, 1);
        seen_at = -1;
        ack_at = -1;
        fork
          begin
            for (int c = 1; c <= latency + late + 60; c++) begin
              sys_step();
              if (seen_at < 0 && reg_irq === 1'b1) begin
                seen_at = c;
              end
            end
          end
          begin
            sys_wait(d);
            wr(ADDR_IRQ_STATUS, 32'h30);
            ack_at = d + access_cycles;
          end
        join
        rd(ADDR_IRQ_STATUS, data);
        if (seen_at < 0) begin
          fail($sformatf("PASS_DONE and RUN_DONE lost: reg_irq never rose with a clear issued %0d cycles after START", d));
        end else if (seen_at <= d + 1 && data[5:4] != 2'b00) begin
          fail($sformatf("IRQ_STATUS %08h: a clear issued after the event (reg_irq at %0d, clear at %0d) left it set", data, seen_at, d));
        end else if (seen_at >= ack_at + 3 && data[5:4] != 2'b11) begin
          fail($sformatf("IRQ_STATUS %08h: an event after the clear (reg_irq at %0d, clear acknowledged at %0d) was lost", data, seen_at, ack_at));
        end
        cleared += data[5:4] == 2'b00;
        kept += data[5:4] == 2'b11;
        wr(ADDR_IRQ_STATUS, 32'h30);
        wait_run(phase, 1, 0);
      end
      note($sformatf("clear sweep around PASS_DONE: %0d clears took effect, %0d events came after", cleared, kept));
      if (cleared == 0 || kept == 0) begin
        fail("the clear sweep did not reach both sides of the event");
      end
      wr(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_collide();
      int index;
      int other;
      int old_reads;
      int new_reads;
      int acc_reads;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] data;
      longint value;
      int slowest;
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;
      fill_accumulators(1);
      set_eng_sel(0);

      step = "first run";
      configure_random(1);
      run_passes(0, PHASES);
      check_results(16'hFFFF);

      step = "sums read while the next run overwrites them";
      configure_negated();
      wr(ADDR_IRQ_ENABLE, 32'h1 << EV_RUN_DONE);
      start_run(0, PHASES);
      old_reads = 0;
      new_reads = 0;
      while (reg_irq !== 1'b1) begin
        index = 32 * $urandom_range(0, 15) + 4 * $urandom_range(0, 7) + $urandom_range(0, REGRESSORS - 1);
        other = $urandom_range(0, 511);
        rd(ADDR_RESULTS + 12'(2 * index), low);
        rd(ADDR_RESULTS + 12'(2 * other + 1), high);
        value = result_value(low, high);
        if (!results.accepts(index, value)) begin
          fail($sformatf("RESULT[%0d] half 0 then RESULT[%0d] half 1 gave %0d: neither the old %0d nor the new %0d",
                         index, other, value, results.previous[index], results.value[index]));
        end else if (value == results.value[index]) begin
          new_reads++;
        end else begin
          old_reads++;
        end
      end
      wr(ADDR_IRQ_STATUS, 32'h30);
      wait_run(0, PHASES, 0);
      note($sformatf("reads during the run: %0d old sums, %0d new sums", old_reads, new_reads));
      if (old_reads == 0 || new_reads == 0) begin
        fail("reads during the run did not meet both old and new sums");
      end
      check_results(16'hFFFF);

      step = "accumulator reads during a run";
      configure_random(0);
      start_run(3, PHASES);
      acc_reads = 0;
      slowest = 0;
      while (reg_irq !== 1'b1) begin
        index = $urandom_range(0, 2047);
        rd(ADDR_ACC + 12'(index), data);
        if (access_cycles > slowest) begin
          slowest = access_cycles;
        end
        if (data !== capture.word(index / 128, (index % 128) / 2, index % 2)) begin
          fail($sformatf("ACC word 0x%03h during a run: expected %08h, seen %08h", index,
                         capture.word(index / 128, (index % 128) / 2, index % 2), data));
        end
        acc_reads++;
      end
      wr(ADDR_IRQ_STATUS, 32'h30);
      wait_run(3, PHASES, 0);
      note($sformatf("%0d accumulator reads during the run, slowest %0d sys_clk cycles", acc_reads, slowest));
      check_results(16'hFFFF);

      step = "configuration write during a run";
      start_run(0, PHASES);
      sys_wait($urandom_range(100, 500));
      wr(ADDR_LANE_CFG + 12'(8 * 5), {16'h0, 8'd99, 8'h00});
      compute.mode[5] = 0;
      compute.lag[5] = 99;
      for (int p = 0; p < PHASES; p++) begin
        results.forget(32 * p + 5);
      end
      while (reg_irq !== 1'b1) begin
        sys_step();
      end
      wr(ADDR_IRQ_STATUS, 32'h30);
      wait_run(0, PHASES, 0);
      run_passes(6, PHASES);
      check_results(16'hFFFF);

      step = "ENG_SEL during a run";
      start_run(1, 4);
      wr_refused(ADDR_CLOCK_CTRL, 32'h1, "ENG_SEL change during a run");
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after a refused switch");
      wait_run(1, 4);
      check_results(16'h001E);

      step = "clear in the cycle of PASS_DONE, compute mode";
      irq_clear_sweep(10, 4, 5);

      step = "clear in the cycle of PASS_DONE, capture mode";
      set_eng_sel(1);
      irq_clear_sweep(8, 4, 12);
      set_eng_sel(0);
    endtask

    // resets
    task automatic sys_reset_for(real duration);
      reset_instant_guard(1, 0);
      sys_rst_n = 0;
      #(duration);
      sys_rst_n = 1;
    endtask

    // a request raised during the reset and held across its release
    task automatic sys_reset_with_access(logic [11:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      bit err;
      sys_step();
      #(real'($urandom_range(0, 400)) * sys_period / 1000.0);
      fork
        sys_reset_for(32 * sys_period);
        begin
          sys_wait(20);
          access(0, addr, 0, data, err);
        end
      join
      if (err || data !== expected) begin
        fail($sformatf("%s: read 0x%03h gave %08h err %0b, expected %08h", what, addr, data, err, expected));
      end
    endtask

    task automatic post_sys_reset_checks();
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after sys_rst_n");
      rd_expect(ADDR_STATUS, 32'h0, 32'h19, "STATUS after sys_rst_n");
      rd_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after sys_rst_n");
      rd_expect(ADDR_IRQ_STATUS, 32'h0, 32'h3F, "IRQ_STATUS after sys_rst_n");
      rd_expect(ADDR_CAP_CTRL, 32'h0, 32'hFFFF_FFFF, "CAP_CTRL after sys_rst_n");
      rd_expect(ADDR_CAP_START, 32'h0, 32'hFFFF_FFFF, "CAP_START after sys_rst_n");
      rd_expect(ADDR_CAP_PERIODS, 32'h1, 32'hFFFF_FFFF, "CAP_PERIODS after sys_rst_n");
      rd_expect(ADDR_CAP_WINDOWS, 32'h1, 32'hFFFF_FFFF, "CAP_WINDOWS after sys_rst_n");
      rd_expect(ADDR_CAP_STATUS, 32'h0, 32'hFFFF_FFFF, "CAP_STATUS after sys_rst_n");
      rd_expect(ADDR_PASS_CTRL, 32'h0, 32'hFFFF_FFFF, "PASS_CTRL after sys_rst_n");
      rd_expect(ADDR_PASS_STATUS, 32'h0, 32'hFFFF_FFFF, "PASS_STATUS after sys_rst_n");
      rd_expect(ADDR_WR_CTRL, {30'h0, write_model.enable, write_model.source}, 32'hFFFF_FFFF, "WR_CTRL kept through sys_rst_n");
      for (int j = 0; j < 16; j++) begin
        rd_expect(ADDR_PRECOMP + 12'(j), 32'(write_model.precomp[j]), 32'hFFFF_FFFF, "PRECOMP kept through sys_rst_n");
      end
    endtask

    // releases each asserted reset after its minimum length
    task automatic release_resets(int kind);
      fork
        begin
          if (kind != 1) begin
            #(32 * sys_period);
            sys_rst_n = 1;
          end
        end
        begin
          if (kind != 0) begin
            #(16 * ch_period);
            ch_rst_n = 1;
          end
        end
      join
    endtask

    task automatic reset_sweep(int kind, bit engine, bit capture_mode);
      int span;
      logic [11:0] addr;
      logic [31:0] wdata;
      logic [31:0] data;
      logic [31:0] previous_value;
      bit we;
      bit err;
      real t_ack;
      real t_reset;
      string name;
      name = kind == 0 ? "sys_rst_n" : (kind == 1 ? "ch_rst_n" : "both resets");
      if (capture_mode) begin
        set_eng_sel(1);
      end
      rd(ADDR_CAP_START, data);
      cap_start_now = data;
      access(0, engine ? ADDR_CAP_START : ADDR_WR_CTRL, 0, data, err);
      span = access_cycles + 3;
      for (int k = 0; k <= span; k++) begin
        step = {name, $sformatf(" %0d cycles into ", k), capture_mode ? "a capture-mode " : "a ", engine ? "engine access" : "channel access"};
        if (capture_mode && kind != 1) begin
          set_eng_sel(1);
        end
        we = kind == 1 && (engine || capture_mode) ? 1'b0 : k[0];
        if (engine) begin
          addr = ADDR_CAP_START;
          wdata = we ? 32'($urandom_range(1, 254)) : 32'h0;
        end else begin
          addr = we ? ADDR_PRECOMP + 12'(k % 16) : ADDR_WR_CTRL;
          wdata = we && kind == 0 ? 32'($urandom_range(1, 63)) : 32'h0;
        end
        previous_value = engine ? cap_start_now : {30'h0, write_model.enable, write_model.source};
        t_ack = 0.0;
        fork
          begin
            access(we, addr, wdata, data, err, 200);
            t_ack = access_ack_time;
          end
          begin
            sys_wait(k);
            #(real'($urandom_range(0, 400)) * sys_period / 1000.0);
            reset_instant_guard(kind != 1, kind != 0);
            t_reset = $realtime;
            if (kind != 0) begin
              ch_rst_n = 0;
            end
            if (kind != 1) begin
              sys_rst_n = 0;
            end
            release_resets(kind);
          end
        join
        if (kind == 0 || (kind == 2 && engine) || (kind == 1 && engine && !capture_mode)) begin
          if (err) begin
            fail($sformatf("%s access 0x%03h refused", we ? "write" : "read", addr));
          end
        end
        if (!err && !we) begin
          if (kind == 0 || kind == 2) begin
            if (t_ack <= t_reset && data !== previous_value) begin
              fail($sformatf("read 0x%03h before the reset gave %08h, expected %08h", addr, data, previous_value));
            end
            if (t_ack > t_reset && engine && data !== 32'h0) begin
              fail($sformatf("read 0x%03h after sys_rst_n gave %08h, expected the reset value 0", addr, data));
            end
            if (t_ack > t_reset && !engine && kind == 0 && data !== previous_value) begin
              fail($sformatf("read 0x%03h across sys_rst_n gave %08h, expected %08h", addr, data, previous_value));
            end
          end else if (data !== previous_value && data !== 32'h0) begin
            fail($sformatf("read 0x%03h across ch_rst_n gave %08h, expected %08h or 0", addr, data, previous_value));
          end
        end
        if (kind != 1) begin
          cap_start_now = 0;
        end
        if (engine && we && !err && !(t_ack <= t_reset && kind != 1)) begin
          cap_start_now = wdata;
        end
        sys_wait(10);
        rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after the reset");
        rd_expect(ADDR_CAP_START, 32'(cap_start_now), 32'hFFFF_FFFF, "CAP_START after the reset");
        if (kind != 0) begin
          rd_retry(ADDR_WR_CTRL, data, 40);
          if (data !== 32'h0) begin
            fail($sformatf("WR_CTRL %08h after ch_rst_n, expected 0", data));
          end
          if (we && !engine) begin
            rd_expect(addr, 32'h0, 32'hFFFF_FFFF, "PRECOMP after ch_rst_n");
          end
          wr(ADDR_IRQ_STATUS, 32'h7F);
          wr(ADDR_WR_CTRL, 32'h3);
        end else if (we && !engine) begin
          rd_expect(addr, wdata & 32'h3F, 32'hFFFF_FFFF, "PRECOMP written across sys_rst_n");
        end
      end
    endtask

    task automatic random_traffic();
      logic [11:0] addr;
      logic [31:0] wdata;
      logic [31:0] data;
      bit we;
      bit err;
      traffic_running = 1;
      while (!traffic_stop) begin
        we = 1;
        wdata = $urandom;
        case ($urandom_range(0, 11))
          0, 1, 2: begin
            we = 0;
            case ($urandom_range(0, 5))
              0: addr = 12'($urandom_range(0, 4));
              1: addr = $urandom_range(0, 1) ? ADDR_WR_CTRL : ADDR_PRECOMP + 12'($urandom_range(0, 15));
              2: addr = 12'($urandom_range(12'h200, 12'h204));
              3: addr = ADDR_LANE_CFG + 12'($urandom_range(0, 255));
              4: addr = ADDR_RESULTS + 12'($urandom_range(0, 1023));
              default: addr = ADDR_ACC + 12'($urandom_range(0, 2047));
            endcase
          end
          3: addr = ADDR_IRQ_ENABLE;
          4: addr = ADDR_PRECOMP + 12'($urandom_range(0, 15));
          5: addr = ADDR_WR_CTRL;
          6: begin
            addr = 12'($urandom_range(12'h201, 12'h203));
            wdata = $urandom_range(1, 254);
          end
          7: addr = ADDR_LANE_CFG + 12'($urandom_range(0, 255));
          8: begin
            addr = ADDR_PASS_CTRL;
            wdata = {19'h0, 5'($urandom_range(1, 4)), 4'($urandom), 4'h1};
          end
          9: begin
            addr = ADDR_CAP_CTRL;
            wdata = 32'h1 << $urandom_range(0, 2);
          end
          10: begin
            addr = $urandom_range(0, 1) ? ADDR_PASS_STATUS : ADDR_CAP_STATUS;
            we = 0;
          end
          default: begin
            addr = ADDR_IRQ_STATUS;
            wdata = 32'h7F;
          end
        endcase
        traffic_addr = addr;
        traffic_we = we;
        access(we, addr, wdata, data, err, 400);
        if (!we && addr == ADDR_ID && !err && data !== ID_EXPECTED) begin
          fail($sformatf("ID read %08h during traffic", data));
        end
        traffic_we = 0;
      end
      traffic_running = 0;
    endtask

    task automatic adc_traffic();
      adc_running = 1;
      ch_step();
      while (!adc_stop) begin
        drive_window($urandom_range(5, 90), $urandom_range(0, 15), $urandom_range(0, 1), SAMPLE_RANDOM, $urandom_range(2, 12));
      end
      adc_running = 0;
    endtask

    task automatic random_start_resets(int count);
      int kind;
      bit capture_mode;
      logic [11:0] inflight;
      bit inflight_we;
      logic [31:0] data;
      string name;
      for (int n = 0; n < count; n++) begin
        kind = n % 3;
        capture_mode = $urandom_range(0, 1);
        name = kind == 0 ? "sys_rst_n" : (kind == 1 ? "ch_rst_n" : "both resets");
        step = $sformatf("random start %0d, %s at the minimum length", n, name);
        if (capture_mode) begin
          set_eng_sel(1);
        end else begin
          set_eng_sel(0);
        end
        for (int i = 0; i < 512; i++) begin
          results.forget(i);
        end
        capture.known = 0;
        traffic_stop = 0;
        adc_stop = 0;
        fork
          random_traffic();
          adc_traffic();
        join_none
        sys_wait($urandom_range(60, 500));
        #(real'($urandom_range(0, 940)) / 1000.0);
        inflight = traffic_addr;
        inflight_we = traffic_we;
        traffic_stop = 1;
        adc_stop = 1;
        wp_pending++;
        reset_instant_guard(kind != 1, kind != 0);
        if (kind != 0) begin
          ch_rst_n = 0;
        end
        if (kind != 1) begin
          sys_rst_n = 0;
        end
        release_resets(kind);
        wait (!traffic_running && !adc_running);
        if (kind != 0) begin
          wait_ch_present();
        end
        wr(ADDR_CAP_CTRL, 32'h2);
        poll_bits(ADDR_STATUS, 32'h18, 32'h0, 600, "STATUS busy bits after the reset");
        rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after the reset");
        if (kind != 1) begin
          rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after sys_rst_n");
          rd_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.ENG_ON_CH after sys_rst_n");
          if (!(inflight_we && inflight == ADDR_IRQ_ENABLE) && !(traffic_we && traffic_addr == ADDR_IRQ_ENABLE)) begin
            rd_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after sys_rst_n");
          end
        end else begin
          rd_expect(ADDR_CLOCK_CTRL, {31'h0, capture_mode}, 32'hFFFF_FFFF, "CLOCK_CTRL after ch_rst_n");
          rd_expect(ADDR_STATUS, {31'h0, capture_mode}, 32'h1, "STATUS.ENG_ON_CH after ch_rst_n");
        end
        if (kind != 0) begin
          rd_retry(ADDR_WR_CTRL, data, 40);
          if (data !== 32'h0 && !(inflight_we && inflight == ADDR_WR_CTRL)) begin
            fail($sformatf("WR_CTRL %08h after ch_rst_n, expected 0", data));
          end
          for (int j = 0; j < 16; j++) begin
            if (!(inflight_we && inflight == ADDR_PRECOMP + 12'(j))) begin
              rd_expect(ADDR_PRECOMP + 12'(j), 32'h0, 32'hFFFF_FFFF, "PRECOMP after ch_rst_n");
            end
          end
        end
        wr(ADDR_IRQ_ENABLE, 32'h0);
        wr(ADDR_IRQ_STATUS, 32'h7F);
        configure_write_path(1, 1);
        wp_pending--;
      end
    endtask

    task automatic test_resets();
      logic [31:0] data;
      bit err;
      int first;
      int ch_first;
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;

      step = "sys_rst_n in mid-capture";
      set_eng_sel(1);
      clear_accumulators();
      arm_capture($urandom_range(0, 254), 1, 2);
      ch_step();
      ch_wait(3);
      fork
        drive_window(window_cycles(1) + 40, 5, 0, SAMPLE_RANDOM, 4);
        begin
          sys_wait($urandom_range(20, 60));
          sys_reset_with_access(ADDR_CAP_PERIODS, 32'h1, "first access after sys_rst_n");
        end
      join
      post_sys_reset_checks();

      step = "sys_rst_n in mid-run";
      fill_accumulators(1);
      set_eng_sel(0);
      configure_random(0);
      run_passes(0, PHASES);
      configure_random(0);
      start_run(0, PHASES);
      sys_wait($urandom_range(100, 900));
      sys_reset_with_access(ADDR_PASS_STATUS, 32'h0, "first access after sys_rst_n during a run");
      rd_expect(ADDR_RESULTS + 12'(2 * $urandom_range(0, 511) + 1), 32'h0, 32'hFFFF_FFFF, "RESULT half 1 after sys_rst_n");
      post_sys_reset_checks();
      check_accumulators(16'hFFFF, 8);
      check_results(16'h8421);
      run_passes(0, PHASES);
      check_results(16'hFFFF);

      // only MODE and LAG are written, so every sum is 0 while the weights keep their reset value
      step = "weights after sys_rst_n";
      for (int r = 0; r < PASS_REGRESSORS; r++) begin
        compute.mode[r] = 1;
        compute.lag[r] = $urandom_range(0, 255);
        wr(ADDR_LANE_CFG + 12'(8 * r), {16'($urandom), 8'(compute.lag[r]), 7'($urandom), 1'b1});
      end
      first = $urandom_range(0, 15);
      run_passes(first, 4);
      check_results(16'h000F << first | 16'h000F >> (PHASES - first));

      for (int n = 0; n < 6; n++) begin
        step = $sformatf("ch_rst_n in mid-capture, instant %0d", n);
        set_eng_sel(1);
        arm_capture(77, 1, 2);
        ch_step();
        ch_wait(3);
        abort_expected = 0;
        fork
          drive_window(window_cycles(1) + 60, 6, 0, SAMPLE_RANDOM, 30);
          begin
            ch_wait($urandom_range(8 + 18 * n, 26 + 18 * n));
            ch_reset_assert();
            ch_first = ch_edges;
            sys_wait(5);
            rd_expect(ADDR_STATUS, 32'h5, 32'h5, "STATUS with the channel in reset in capture mode");
            rd_refused(ADDR_CAP_START, "engine register in capture mode with the channel in reset", REFUSAL_LIMIT + 1);
            rd_refused(ADDR_WR_CTRL, "channel register in reset", REFUSAL_LIMIT + 1);
            while (ch_edges - ch_first < 16) begin
              ch_step();
            end
            ch_rst_n = 1;
            rd_retry(ADDR_CAP_START, data, 40);
            if (data !== 32'd77) begin
              fail($sformatf("CAP_START %08h after ch_rst_n, expected 77", data));
            end
            rd_retry(ADDR_WR_CTRL, data, 40);
            if (data !== 32'h0) begin
              fail($sformatf("WR_CTRL %08h after ch_rst_n, expected 0", data));
            end
          end
        join
        if (!abort_expected) begin
          fail("bench: the capture was not armed when ch_rst_n fell");
        end
        rd_expect(ADDR_IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after ch_rst_n ended a capture");
        wr(ADDR_IRQ_STATUS, 32'h7F);
        rd_expect(ADDR_CAP_STATUS, 32'h0, 32'h3, "CAP_STATUS after ch_rst_n");
        rd_expect(ADDR_CLOCK_CTRL, 32'h1, 32'hFFFF_FFFF, "CLOCK_CTRL after ch_rst_n");
        rd_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.ENG_ON_CH after ch_rst_n");
        configure_write_path(1, 1);
      end

      step = "ch_rst_n in compute mode";
      set_eng_sel(0);
      ch_reset_assert();
      ch_first = ch_edges;
      sys_wait(3);
      rd_expect(ADDR_CAP_START, 32'd77, 32'hFFFF_FFFF, "engine register in compute mode with the channel in reset");
      while (ch_edges - ch_first < 16) begin
        ch_step();
      end
      ch_rst_n = 1;
      rd_expect(ADDR_CAP_WINDOWS, 32'd2, 32'hFFFF_FFFF, "engine register right after ch_rst_n");
      rd_retry(ADDR_WR_CTRL, data, 40);
      wr(ADDR_IRQ_STATUS, 32'h7F);
      configure_write_path(1, 1);

      step = "reset sweeps";
      reset_sweep(0, 1, 0);
      reset_sweep(0, 0, 0);
      reset_sweep(0, 1, 1);
      reset_sweep(1, 0, 0);
      reset_sweep(1, 1, 0);
      reset_sweep(1, 1, 1);
      reset_sweep(2, 0, 0);
      reset_sweep(2, 1, 1);
      configure_write_path(1, 1);

      random_start_resets(9);

      step = "function after the resets";
      fill_accumulators(1);
      set_eng_sel(0);
      configure_random(0);
      first = $urandom_range(0, 15);
      run_passes(first, PHASES);
      check_results(16'hFFFF);
      check_accumulators(16'hFFFF, 8);
    endtask

    // clocks and mode switches
    task automatic wait_ch_absent();
      poll_bits(ADDR_STATUS, 32'h2, 32'h0, 30, "STATUS.CH_CLK_ACTIVE after ch_clk stopped");
    endtask

    task automatic wait_ch_present();
      poll_bits(ADDR_STATUS, 32'h2, 32'h2, 30, "STATUS.CH_CLK_ACTIVE after ch_clk restarted");
    endtask

    task automatic test_clocks();
      logic [31:0] data;
      bit err;
      real t_stop;
      real t_ack;
      int value;
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;

      step = "capture and passes in capture mode";
      fill_accumulators(1);
      configure_random(0);
      run_passes(2, 3);
      check_results(16'h001C);

      step = "mode switches with engine accesses straight after";
      extra_slack = 30;
      repeat (3) begin
        wr(ADDR_CLOCK_CTRL, 32'h0);
        rd_expect(ADDR_CAP_WINDOWS, 32'(PHASES + 2), 32'hFFFF_FFFF, "engine access during a switch to sys_clk");
        poll_bits(ADDR_STATUS, 32'h1, 32'h0, 60, "STATUS.ENG_ON_CH after a switch to sys_clk");
        rd_expect(ADDR_CAP_PERIODS, 32'h1, 32'hFFFF_FFFF, "engine access after a switch to sys_clk");
        wr(ADDR_CLOCK_CTRL, 32'h1);
        rd_expect(ADDR_CAP_START, 32'(capture.start), 32'hFFFF_FFFF, "engine access during a switch to ch_clk");
        poll_bits(ADDR_STATUS, 32'h1, 32'h1, 60, "STATUS.ENG_ON_CH after a switch to ch_clk");
      end
      extra_slack = 0;

      step = "ENG_SEL refused while armed";
      arm_capture($urandom_range(0, 254), 1, 1);
      wr_refused(ADDR_CLOCK_CTRL, 32'h0, "ENG_SEL change while armed");
      rd_expect(ADDR_CLOCK_CTRL, 32'h1, 32'hFFFF_FFFF, "CLOCK_CTRL after a refused switch");
      rd_expect(ADDR_STATUS, 32'h9, 32'h9, "STATUS after a refused switch");
      ch_step();
      ch_wait(3);
      drive_window(window_cycles(1), 13, 0, SAMPLE_RANDOM, 2);
      wait_capture_idle();
      check_windows(1);
      check_capture_events();
      check_accumulators(16'h2000);

      step = "ENG_SEL refused while clearing in capture mode";
      wr(ADDR_CAP_CTRL, 32'h4);
      wr_refused(ADDR_CLOCK_CTRL, 32'h0, "ENG_SEL change while clearing");
      poll_bits(ADDR_CAP_STATUS, 32'h2, 32'h0, 400, "CAP_STATUS.CLEARING");
      capture.clear();
      rd_expect(ADDR_CLOCK_CTRL, 32'h1, 32'hFFFF_FFFF, "CLOCK_CTRL after a refused switch");
      fill_accumulators(1);

      step = "ENG_SEL refused during a run in capture mode";
      start_run(0, PHASES);
      wr_refused(ADDR_CLOCK_CTRL, 32'h0, "ENG_SEL change during a run");
      rd_expect(ADDR_STATUS, 32'h11, 32'h11, "STATUS after a refused switch");
      wait_run(0, PHASES);
      check_results(16'hFFFF);

      step = "ENG_SEL refused during a run and while clearing in compute mode";
      set_eng_sel(0);
      configure_random(1);
      start_run(5, PHASES);
      wr_refused(ADDR_CLOCK_CTRL, 32'h1, "ENG_SEL change during a run");
      rd_expect(ADDR_STATUS, 32'h10, 32'h11, "STATUS after a refused switch");
      wait_run(5, PHASES);
      check_results(16'hFFFF);
      wr(ADDR_CAP_CTRL, 32'h4);
      wr_refused(ADDR_CLOCK_CTRL, 32'h1, "ENG_SEL change while clearing");
      poll_bits(ADDR_CAP_STATUS, 32'h2, 32'h0, 400, "CAP_STATUS.CLEARING");
      capture.clear();
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after a refused switch");
      wr_refused(ADDR_CLOCK_CTRL, 32'h2, "FORCE_SYS with ch_clk running");
      wr_refused(ADDR_CLOCK_CTRL, 32'h3, "FORCE_SYS and ENG_SEL with ch_clk running");

      for (int high = 1; high >= 0; high--) begin
        step = $sformatf("ch_clk stopped %s in capture mode, recovery by FORCE_SYS", high ? "high" : "low");
        set_eng_sel(1);
        value = $urandom_range(0, 254);
        wr(ADDR_CAP_START, value);
        capture.start = value;
        ch_stop(high);
        if (ch_clk !== 1'(high)) begin
          fail("bench: ch_clk did not stop at the requested level");
        end
        wait_ch_absent();
        rd_refused(ADDR_CAP_START, "engine register with ch_clk absent in capture mode", REFUSAL_LIMIT + 1);
        rd_refused(ADDR_WR_CTRL, "channel register with ch_clk absent", REFUSAL_LIMIT + 1);
        check_irq_line(EV_CH_CLK_LOST, "CH_CLK_LOST in capture mode");
        wr(ADDR_CLOCK_CTRL, 32'h2);
        extra_slack = 30;
        rd_expect(ADDR_CAP_START, 32'(value), 32'hFFFF_FFFF, "first engine access after FORCE_SYS");
        extra_slack = 0;
        note($sformatf("first engine access after FORCE_SYS took %0d sys_clk cycles", access_cycles));
        rd_expect(ADDR_CLOCK_CTRL, 32'h2, 32'hFFFF_FFFF, "CLOCK_CTRL after FORCE_SYS");
        rd_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS after FORCE_SYS");
        check_accumulators(16'h1 << $urandom_range(0, 15), 8);
        check_result(32 * $urandom_range(0, 15) + 4 * $urandom_range(0, 7));
        access(1, ADDR_CLOCK_CTRL, 32'h3, data, err);
        rd_expect(ADDR_CLOCK_CTRL, 32'h2, 32'hFFFF_FFFF, "CLOCK_CTRL after a write of ENG_SEL with FORCE_SYS set");
        wr(ADDR_CLOCK_CTRL, 32'h0);
        rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after FORCE_SYS is written 0");
        wr_refused(ADDR_CLOCK_CTRL, 32'h1, "ENG_SEL with ch_clk absent");
        ch_start();
        wait_ch_present();
        wr(ADDR_IRQ_STATUS, 32'h7F);
      end

      step = "capture running when ch_clk stops, then FORCE_SYS";
      set_eng_sel(1);
      arm_capture($urandom_range(0, 254), 2, 2);
      ch_step();
      ch_wait(3);
      fork
        drive_window(window_cycles(2), 8, 0, SAMPLE_RANDOM, 3);
        begin
          ch_wait(40);
          ch_stop(1);
          wait_ch_absent();
          rd_expect(ADDR_IRQ_STATUS, 32'h0, 32'h2, "IRQ_STATUS before FORCE_SYS");
          wr(ADDR_CLOCK_CTRL, 32'h2);
          capture.lose();
          poll_bits(ADDR_CAP_STATUS, 32'h1, 32'h0, 80, "CAP_STATUS.ARMED after FORCE_SYS");
          rd_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "CAPTURE_ABORT after FORCE_SYS");
          rd_expect(ADDR_STATUS, 32'h0, 32'h9, "STATUS after FORCE_SYS ended the capture");
          wr(ADDR_CLOCK_CTRL, 32'h0);
          wr(ADDR_IRQ_STATUS, 32'h7F);
          ch_start();
        end
      join
      wait_ch_present();
      clear_accumulators();

      for (int high = 1; high >= 0; high--) begin
        step = $sformatf("ch_clk stopped %s in capture mode, recovery by sys_rst_n", high ? "high" : "low");
        set_eng_sel(1);
        ch_stop(high);
        wait_ch_absent();
        sys_reset_with_access(ADDR_CAP_PERIODS, 32'h1, "first engine access after sys_rst_n with ch_clk stopped");
        if (ch_clk !== 1'(high)) begin
          fail("bench: ch_clk moved during the reset");
        end
        rd_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.ENG_ON_CH after sys_rst_n with ch_clk stopped");
        wait_ch_absent();
        rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after sys_rst_n");
        value = $urandom_range(1, 254);
        wr(ADDR_CAP_START, value);
        rd_expect(ADDR_CAP_START, 32'(value), 32'hFFFF_FFFF, "engine register after sys_rst_n with ch_clk stopped");
        run_passes($urandom_range(0, 15), 2);
        ch_start();
        wait_ch_present();
        wr(ADDR_IRQ_STATUS, 32'h7F);
      end

      step = "ch_clk absent with ENG_SEL 0";
      fill_accumulators(1);
      set_eng_sel(0);
      configure_random(0);
      run_passes(0, PHASES);
      ch_stop(0);
      wait_ch_absent();
      rd_refused(ADDR_WR_CTRL, "channel register with ch_clk absent", REFUSAL_LIMIT + 1);
      wr_refused(ADDR_PRECOMP + 12'd3, 32'(write_model.precomp[3]), "channel register with ch_clk absent", REFUSAL_LIMIT + 1);
      check_results(16'h0421);
      check_accumulators(16'h1 << $urandom_range(0, 15), 4);
      configure_random(1);
      run_passes(3, 4);
      check_results(16'h0078);
      wr_refused(ADDR_CLOCK_CTRL, 32'h1, "ENG_SEL with ch_clk absent");
      ch_start();
      wait_ch_present();
      rd_expect(ADDR_PRECOMP + 12'd3, 32'(write_model.precomp[3]), 32'hFFFF_FFFF, "PRECOMP[3] after ch_clk returned");
      wr(ADDR_IRQ_STATUS, 32'h7F);

      step = "engine access waiting when ch_clk stops";
      set_eng_sel(1);
      t_ack = 0.0;
      fork
        begin
          access(0, ADDR_CAP_WINDOWS, 0, data, err, 120);
          t_ack = $realtime;
        end
        begin
          sys_wait(2);
          t_stop = $realtime;
          ch_state = CH_STOP_HIGH;
        end
      join
      if (err) begin
        if (int'((t_ack - t_stop) / sys_period) > 16 + REFUSAL_LIMIT + 4) begin
          fail($sformatf("waiting access refused %0d sys_clk cycles after ch_clk stopped", int'((t_ack - t_stop) / sys_period)));
        end
      end else if (data !== 32'(PHASES + 2)) begin
        fail($sformatf("CAP_WINDOWS %08h, expected %0d", data, PHASES + 2));
      end
      note($sformatf("access waiting when ch_clk stopped: %s", err ? "refused" : "completed"));
      wait_ch_absent();
      wr(ADDR_CLOCK_CTRL, 32'h2);
      extra_slack = 30;
      rd_expect(ADDR_CAP_WINDOWS, 32'(PHASES + 2), 32'hFFFF_FFFF, "engine register after FORCE_SYS");
      extra_slack = 0;
      note($sformatf("first engine access after FORCE_SYS took %0d sys_clk cycles", access_cycles));
      wr(ADDR_CLOCK_CTRL, 32'h0);
      ch_start();
      wait_ch_present();
      wr(ADDR_IRQ_STATUS, 32'h7F);
      run_passes(0, PHASES);
      check_results(16'hFFFF);
    endtask

    // scan test, capture cycles only: scan_en stays 0
    task automatic test_scan();
      logic [31:0] value;
      int first;
      int waited;
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;
      wr(ADDR_CAP_START, 32'($urandom_range(1, 254)));

      step = "into scan test";
      // the write symbols follow scan_clk until the resets that end the test
      wp_pending++;
      ch_wait(WRITE_LATENCY + 1);
      sys_step();
      test_mode = 1;
      sys_wait(3);
      // The functional clocks stop high, so that a tree which still passed one
      // of them would stand still.
      sys_stopped = 1;
      ch_stop(1);
      if (sys_clk !== 1'b1 || ch_clk !== 1'b1) begin
        fail("bench: the functional clocks did not stop high");
      end
      sys_step();
      #(scan_period / 4.0);
      sys_rst_n = 0;
      ch_rst_n = 0;
      sys_wait(40);
      ch_rst_n = 1;
      sys_wait(4);
      sys_rst_n = 1;
      sys_wait(20);

      step = "local registers on scan_clk";
      rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID in scan test");
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL in scan test");
      rd_expect(ADDR_STATUS, 32'h2, 32'h1F, "STATUS in scan test, with the ch_clk tree on scan_clk");
      repeat (3) begin
        value = $urandom;
        wr(ADDR_IRQ_ENABLE, value);
        rd_expect(ADDR_IRQ_ENABLE, value & IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE in scan test");
      end
      wr(ADDR_IRQ_ENABLE, 32'h0);
      rd_expect(ADDR_IRQ_STATUS, 32'h0, 32'h7F, "IRQ_STATUS in scan test");

      step = "channel registers on scan_clk";
      rd_expect(ADDR_WR_CTRL, 32'h0, 32'hFFFF_FFFF, "WR_CTRL after the channel reset in scan test");
      for (int j = 0; j < 16; j += 5) begin
        value = $urandom;
        wr(ADDR_PRECOMP + 12'(j), value);
        rd_expect(ADDR_PRECOMP + 12'(j), value & 32'h3F, 32'hFFFF_FFFF, $sformatf("PRECOMP[%0d] in scan test", j));
      end
      wr(ADDR_WR_CTRL, 32'h3);
      rd_expect(ADDR_WR_CTRL, 32'h3, 32'hFFFF_FFFF, "WR_CTRL in scan test");

      step = "engine registers on scan_clk";
      rd_expect(ADDR_CAP_START, 32'h0, 32'hFFFF_FFFF, "CAP_START after the reset in scan test");
      rd_expect(ADDR_CAP_STATUS, 32'h0, 32'hFFFF_FFFF, "CAP_STATUS in scan test");
      rd_expect(ADDR_PASS_STATUS, 32'h0, 32'hFFFF_FFFF, "PASS_STATUS in scan test");
      value = $urandom_range(1, 254);
      wr(ADDR_CAP_START, value);
      rd_expect(ADDR_CAP_START, value, 32'hFFFF_FFFF, "CAP_START in scan test");
      value = $urandom_range(2, 1024);
      wr(ADDR_CAP_PERIODS, value);
      rd_expect(ADDR_CAP_PERIODS, value, 32'hFFFF_FFFF, "CAP_PERIODS in scan test");
      wr_refused(ADDR_CAP_CTRL, 32'h1, "ARM with eng_clk on scan_clk");
      rd_expect(ADDR_STATUS, 32'h2, 32'h1F, "STATUS in scan test after engine accesses");

      step = "a run on scan_clk";
      wr(ADDR_IRQ_STATUS, 32'h7F);
      wr(ADDR_IRQ_ENABLE, 32'h1 << EV_RUN_DONE);
      first = $urandom_range(0, 15);
      start_run(first, 2);
      waited = 0;
      while (reg_irq !== 1'b1 && waited < 2 * 64 + 400) begin
        sys_step();
        waited++;
      end
      if (reg_irq !== 1'b1) begin
        fail("RUN_DONE did not raise reg_irq in scan test");
      end
      wait_run(first, 2);
      sys_wait(2);
      if (reg_irq !== 1'b0) begin
        fail("reg_irq still high after RUN_DONE was cleared in scan test");
      end
      wr(ADDR_IRQ_ENABLE, 32'h0);

      // the memories' contents are undefined after scan test
      step = "out of scan test";
      capture.known = 0;
      for (int i = 0; i < 512; i++) begin
        results.forget(i);
      end
      sys_step();
      #(scan_period / 4.0);
      sys_rst_n = 0;
      ch_rst_n = 0;
      sys_wait(2);
      test_mode = 0;
      sys_stopped = 0;
      ch_start();
      sys_wait(40);
      ch_reset_release(20);
      sys_wait(12);
      sys_rst_n = 1;
      sys_wait(4);
      wp_pending--;

      step = "function after scan test";
      rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after scan test");
      rd_expect(ADDR_CLOCK_CTRL, 32'h0, 32'hFFFF_FFFF, "CLOCK_CTRL after scan test");
      rd_expect(ADDR_STATUS, 32'h2, 32'h1F, "STATUS after scan test");
      rd_retry(ADDR_WR_CTRL, value, 40);
      if (value !== 32'h0) begin
        fail($sformatf("WR_CTRL %08h after scan test, expected 0", value));
      end
      configure_write_path(0, 1);
      ch_wait(300);
      fill_accumulators(1);
      set_eng_sel(0);
      configure_random(0);
      first = $urandom_range(0, 15);
      run_passes(first, 2);
      check_results(16'h3 << first | 16'h3 >> (PHASES - first));
    endtask

    // ENG_SWITCHED
    task automatic expect_interrupts(string what);
      logic [31:0] data;
      rd(ADDR_IRQ_STATUS, data);
      if (data !== interrupts.status_word()) begin
        fail($sformatf("IRQ_STATUS %08h %s, expected %08h", data, what, interrupts.status_word()));
        interrupts.status = data[IRQ_EVENTS-1:0];
      end
    endtask

    task automatic clear_interrupts(logic [31:0] data);
      wr(ADDR_IRQ_STATUS, data);
      interrupts.clear(data);
    endtask

    task automatic enable_interrupts(logic [31:0] data);
      wr(ADDR_IRQ_ENABLE, data);
      interrupts.write_enable(data);
    endtask

    // reg_irq is registered from the status, so it is judged two cycles after an access
    task automatic expect_irq_line(string what);
      sys_wait(2);
      if (reg_irq !== interrupts.line()) begin
        fail($sformatf("reg_irq %0b %s, expected %0b (IRQ_ENABLE %02h)", reg_irq, what, interrupts.line(), interrupts.enable));
      end
    endtask

    // a CLOCK_CTRL write, with reg_irq watched until ENG_ON_CH has moved and for a while after
    task automatic switch_watched(logic [31:0] clock_ctrl, bit on_ch_after, int limit_cycles, string what,
                                  output int irq_cycles);
      logic [31:0] data;
      bit on_ch_before;
      bit line_before;
      rd(ADDR_STATUS, data);
      on_ch_before = data[0];
      line_before = interrupts.line();
      wr(ADDR_CLOCK_CTRL, clock_ctrl);
      irq_cycles = -1;
      for (int c = 1; c <= limit_cycles + 20; c++) begin
        sys_step();
        if (irq_cycles < 0 && reg_irq === 1'b1 && !line_before) begin
          irq_cycles = c;
        end
      end
      poll_bits(ADDR_STATUS, 32'h1, {31'h0, on_ch_after}, 20, $sformatf("STATUS.ENG_ON_CH after %s", what));
      interrupts.engine_source(on_ch_before, on_ch_after);
      if (interrupts.line() && !line_before && irq_cycles < 0) begin
        fail($sformatf("reg_irq did not rise within %0d sys_clk cycles of %s", limit_cycles + 20, what));
      end
      if (!interrupts.line() && irq_cycles >= 0) begin
        fail($sformatf("reg_irq rose %0d cycles after %s with ENG_SWITCHED masked (IRQ_ENABLE %02h)", irq_cycles, what, interrupts.enable));
      end
      expect_interrupts($sformatf("after %s", what));
      expect_irq_line($sformatf("after %s", what));
    endtask

    // clears issued around the cycle in which a switch to ch_clk sets ENG_SWITCHED
    // The bit is set at the edge before the one at which reg_irq rises, and
    // the clear acts at the edge at which reg_ack rises, so the two are in the
    // same cycle when reg_irq rises one edge after reg_ack.
    task automatic switch_clear_sweep(int early, int late);
      int latency;
      int seen_at;
      int ack_at;
      int cleared;
      int kept;
      int same_cycle;
      logic [31:0] data;
      cleared = 0;
      kept = 0;
      same_cycle = 0;
      enable_interrupts(32'h1 << EV_ENG_SWITCHED);
      clear_interrupts(IRQ_MASK);
      switch_watched(32'h1, 1, 60, "the switch to ch_clk that measures the latency", latency);
      clear_interrupts(IRQ_MASK);
      // the switch's latency moves by a cycle with the phase of ch_clk, so the
      // sweep is repeated until a clear has met the switch in its own cycle
      for (int pass = 0; pass < 4 && !(cleared > 0 && kept > 0 && same_cycle > 0); pass++) begin
        for (int d = latency > early ? latency - early : 0; d <= latency + late; d++) begin
          switch_watched(32'h0, 0, 60, "a switch to sys_clk in the clear sweep", seen_at);
          clear_interrupts(IRQ_MASK);
          wr(ADDR_CLOCK_CTRL, 32'h1);
          seen_at = -1;
          ack_at = -1;
          fork
            begin
              for (int c = 1; c <= latency + late + 40; c++) begin
                sys_step();
                if (seen_at < 0 && reg_irq === 1'b1) begin
                  seen_at = c;
                end
              end
            end
            begin
              sys_wait(d);
              wr(ADDR_IRQ_STATUS, 32'h1 << EV_ENG_SWITCHED);
              ack_at = d + access_cycles;
            end
          join
          poll_bits(ADDR_STATUS, 32'h1, 32'h1, 20, "STATUS.ENG_ON_CH in the clear sweep");
          rd(ADDR_IRQ_STATUS, data);
          if (seen_at < 0) begin
            fail($sformatf("ENG_SWITCHED lost: reg_irq never rose with a clear issued %0d cycles after the CLOCK_CTRL write", d));
          end else if (seen_at <= ack_at && data[EV_ENG_SWITCHED]) begin
            fail($sformatf("IRQ_STATUS %08h: a clear after the switch (reg_irq at %0d, clear at %0d) left ENG_SWITCHED set", data, seen_at, ack_at));
          end else if (seen_at > ack_at && !data[EV_ENG_SWITCHED]) begin
            fail($sformatf("IRQ_STATUS %08h: a switch in or after the cycle of the clear (reg_irq at %0d, clear at %0d) was lost", data, seen_at, ack_at));
          end
          same_cycle += seen_at == ack_at + 1;
          cleared += !data[EV_ENG_SWITCHED];
          kept += data[EV_ENG_SWITCHED];
          interrupts.status = data[IRQ_EVENTS-1:0];
          clear_interrupts(IRQ_MASK);
        end
      end
      note($sformatf("clear sweep around ENG_SWITCHED: %0d clears took effect, %0d switches came after, %0d in the cycle of the clear, latency %0d cycles",
                     cleared, kept, same_cycle, latency));
      if (cleared == 0 || kept == 0 || same_cycle == 0) begin
        fail("the clear sweep did not reach both sides of the switch and its own cycle");
      end
      enable_interrupts(32'h0);
    endtask

    // sys_rst_n of the given length asserted at a random point of a sys_clk cycle
    task automatic sys_reset_cycles(int cycles);
      sys_step();
      #(real'($urandom_range(0, 400)) * sys_period / 1000.0);
      sys_reset_for(cycles * sys_period);
      interrupts.reset();
      sys_wait(4);
    endtask

    task automatic test_switched();
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] patterns[6];
      int cycles;
      power_on();
      configure_write_path(1, 1);
      nrz_mode = NRZ_RANDOM;

      step = "reset values and read-back";
      rd_expect(ADDR_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID of release 1.3");
      expect_interrupts("after power-on");
      rd_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after power-on");
      patterns = '{32'hFFFF_FFFF, 32'h0000_0080, 32'h0000_007F, 32'hFFFF_FF7F, $urandom, $urandom | 32'h80};
      foreach (patterns[i]) begin
        wr(ADDR_IRQ_ENABLE, patterns[i]);
        rd_expect(ADDR_IRQ_ENABLE, patterns[i] & IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE read-back");
      end
      enable_interrupts(32'h0);

      step = "switch to ch_clk, ENG_SWITCHED masked";
      enable_interrupts(IRQ_MASK & ~(32'h1 << EV_ENG_SWITCHED));
      switch_watched(32'h1, 1, 60, "a switch to ch_clk", cycles);

      step = "ENG_SWITCHED is sticky";
      sys_wait(50);
      expect_interrupts("50 cycles after the switch");
      clear_interrupts(32'h0);
      expect_interrupts("after a write of 0");
      clear_interrupts(IRQ_MASK & ~(32'h1 << EV_ENG_SWITCHED));
      expect_interrupts("after a write of 1 to the other bits");
      value = $urandom & ~(32'h1 << EV_ENG_SWITCHED);
      clear_interrupts(value);
      expect_interrupts($sformatf("after a write of %08h", value));
      wr(ADDR_CLOCK_CTRL, 32'h1);
      sys_wait(20);
      expect_interrupts("after a CLOCK_CTRL write that changed nothing");
      enable_interrupts(32'h1 << EV_ENG_SWITCHED);
      expect_irq_line("with ENG_SWITCHED pending and enabled");
      enable_interrupts(IRQ_MASK & ~(32'h1 << EV_ENG_SWITCHED));
      expect_irq_line("with ENG_SWITCHED pending and masked");
      enable_interrupts(32'h1 << EV_ENG_SWITCHED);
      expect_irq_line("with ENG_SWITCHED enabled again");
      clear_interrupts(32'h1 << EV_ENG_SWITCHED);
      expect_interrupts("after a write of 1 to ENG_SWITCHED");
      expect_irq_line("after ENG_SWITCHED was cleared");

      step = "switch back to sys_clk, ENG_SWITCHED enabled";
      switch_watched(32'h0, 0, 60, "a switch to sys_clk", cycles);
      note($sformatf("reg_irq rose %0d sys_clk cycles after the switch to sys_clk was written", cycles));
      clear_interrupts(32'h1 << EV_ENG_SWITCHED);
      expect_irq_line("after the switch to sys_clk was cleared");
      wr(ADDR_CLOCK_CTRL, 32'h0);
      sys_wait(40);
      expect_interrupts("after a CLOCK_CTRL write of 0 on sys_clk");
      wr_refused(ADDR_CLOCK_CTRL, 32'h2, "FORCE_SYS with ch_clk running");
      sys_wait(40);
      expect_interrupts("after a refused FORCE_SYS");

      step = "switch to ch_clk, ENG_SWITCHED enabled";
      switch_watched(32'h1, 1, 60, "a switch to ch_clk", cycles);
      note($sformatf("reg_irq rose %0d sys_clk cycles after the switch to ch_clk was written", cycles));
      clear_interrupts(IRQ_MASK);
      enable_interrupts(32'h0);

      for (int high = 1; high >= 0; high--) begin
        step = $sformatf("forced switch with ch_clk stopped %s", high ? "high" : "low");
        if (!high) begin
          switch_watched(32'h1, 1, 60, "a switch to ch_clk", cycles);
          clear_interrupts(IRQ_MASK);
        end
        ch_stop(high);
        wait_ch_absent();
        interrupts.raise(EV_CH_CLK_LOST);
        expect_interrupts("after ch_clk stopped");
        clear_interrupts(32'h1 << EV_CH_CLK_LOST);
        // the firmware sequence by interrupt
        clear_interrupts(32'h1 << EV_ENG_SWITCHED);
        enable_interrupts(32'h1 << EV_ENG_SWITCHED);
        switch_watched(32'h2, 0, 40, "FORCE_SYS", cycles);
        note($sformatf("reg_irq rose %0d sys_clk cycles after FORCE_SYS was written", cycles));
        if (cycles > 40 + 4) begin
          fail($sformatf("ENG_SWITCHED raised reg_irq %0d cycles after FORCE_SYS, beyond the 40 cycles of the switch", cycles));
        end
        clear_interrupts(32'h1 << EV_ENG_SWITCHED);
        wr(ADDR_CLOCK_CTRL, 32'h0);
        sys_wait(40);
        expect_interrupts("after FORCE_SYS was written 0");
        expect_irq_line("after FORCE_SYS was written 0");
        enable_interrupts(32'h0);
        ch_start();
        wait_ch_present();
      end

      step = "clear in the cycle of ENG_SWITCHED";
      switch_clear_sweep(10, 4);

      step = "sys_rst_n of 48 cycles on ch_clk";
      switch_watched(32'h0, 0, 60, "a switch to sys_clk", cycles);
      switch_watched(32'h1, 1, 60, "a switch to ch_clk", cycles);
      enable_interrupts(32'h1 << EV_ENG_SWITCHED);
      expect_irq_line("before sys_rst_n");
      sys_reset_cycles(48);
      rd_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.ENG_ON_CH after sys_rst_n");
      rd_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after sys_rst_n");
      expect_interrupts("after a sys_rst_n that ended after the switch to sys_clk");
      expect_irq_line("after sys_rst_n");
      sys_wait(40);
      expect_interrupts("40 cycles after sys_rst_n");

      for (int high = 1; high >= 0; high--) begin
        step = $sformatf("sys_rst_n of 32 cycles on ch_clk stopped %s", high ? "high" : "low");
        switch_watched(32'h1, 1, 60, "a switch to ch_clk", cycles);
        clear_interrupts(IRQ_MASK);
        ch_stop(high);
        wait_ch_absent();
        sys_reset_cycles(32);
        poll_bits(ADDR_STATUS, 32'h1, 32'h0, 40, "STATUS.ENG_ON_CH after sys_rst_n with ch_clk stopped");
        // the detector starts as present after the reset
        wait_ch_absent();
        interrupts.raise(EV_CH_CLK_LOST);
        // the switch may end on either side of the reset's end, and counts once if after it
        rd(ADDR_IRQ_STATUS, data);
        note($sformatf("IRQ_STATUS %08h after a sys_rst_n of 32 cycles with ch_clk stopped %s", data, high ? "high" : "low"));
        if (data[EV_ENG_SWITCHED]) begin
          interrupts.raise(EV_ENG_SWITCHED);
        end
        expect_interrupts("after sys_rst_n with ch_clk stopped");
        clear_interrupts(IRQ_MASK);
        sys_wait(60);
        expect_interrupts("60 cycles after sys_rst_n with ch_clk stopped");
        ch_start();
        wait_ch_present();
      end

      step = "sys_rst_n of 32 cycles on sys_clk";
      sys_reset_cycles(32);
      sys_wait(40);
      expect_interrupts("after sys_rst_n on sys_clk");

      step = "switches after sys_rst_n";
      enable_interrupts(32'h1 << EV_ENG_SWITCHED);
      switch_watched(32'h1, 1, 60, "a switch to ch_clk after sys_rst_n", cycles);
      clear_interrupts(32'h1 << EV_ENG_SWITCHED);
      switch_watched(32'h0, 0, 60, "a switch to sys_clk after sys_rst_n", cycles);
      clear_interrupts(32'h1 << EV_ENG_SWITCHED);
      expect_irq_line("at the end");
      enable_interrupts(32'h0);
    endtask

  endclass

  testbench tb = new();

  // clock generators
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(sys_period - sys_high) sys_clk = 1;
      #(sys_high);
      if (!sys_stopped) begin
        sys_clk = 0;
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(ch_offset);
    forever begin
      #(ch_period / 2.0);
      case (ch_state)
        CH_RUN: ch_clk = ~ch_clk;
        CH_STOP_HIGH: ch_clk = 1;
        default: ch_clk = 0;
      endcase
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(scan_period / 2.0) scan_clk = ~scan_clk;
    end
  end

  // the simulator does not re-evaluate continuous logic on a write made from a class method,
  // so every input that the class drives reaches the design through this module-level copy
  initial begin
    forever begin
      @(sys_rst_n or ch_rst_n or reg_req or reg_we or reg_addr or reg_wdata or nrz_data or nrz_gate
        or adc_sample or adc_phase or adc_valid or test_mode or scan_en);
      pin_sys_rst_n = sys_rst_n;
      pin_ch_rst_n = ch_rst_n;
      pin_reg_req = reg_req;
      pin_reg_we = reg_we;
      pin_reg_addr = reg_addr;
      pin_reg_wdata = reg_wdata;
      pin_nrz_data = nrz_data;
      pin_nrz_gate = nrz_gate;
      pin_adc_sample = adc_sample;
      pin_adc_phase = adc_phase;
      pin_adc_valid = adc_valid;
      pin_test_mode = test_mode;
      pin_scan_en = scan_en;
    end
  end

  always @(posedge ch_clk) begin
    bit checkable;
    last_ch_rise = $realtime;
    ch_edges++;
    checkable = wp_pending == 0 && ch_edges >= wp_settle;
    write_model.edge_step(!ch_rst_n, nrz_data, nrz_gate, checkable);
    #(ch_skew * 0.5);
    tb.check_write_symbols();
    if (wp_code_skip > 0) begin
      wp_code_skip--;
    end
  end

  always @(posedge ch_clk) begin
    if (ch_rst_n) begin
      capture.cycle(adc_valid, int'(adc_phase), adc_sample);
    end
  end

  always @(negedge ch_rst_n) begin
    write_model.reset_asserted();
    wp_code_skip = 4;
    if (capture.armed) begin
      abort_expected = 1;
    end
    capture.channel_reset();
    #0.02;
    if (wr_gate !== 1'b0 || wr_trans !== 4'b0) begin
      tb.fail($sformatf("ch_rst_n fell: wr_gate %0b wr_trans %04b, expected both low at once", wr_gate, wr_trans));
    end
  end

  always @(negedge sys_rst_n) begin
    pass_ctrl_fields = 0;
    capture.lose();
    capture.start = 0;
    capture.periods = 1;
    capture.windows = 1;
    compute = new();
  end

  always @(posedge port_clk) begin
    bit req_seen;
    bit we_seen;
    bit reset_seen;
    req_seen = reg_req;
    we_seen = reg_we;
    reset_seen = sys_rst_n;
    last_sys_rise = $realtime;
    #(sys_skew * 0.5);
    if (!reset_seen) begin
      port_checks = 1;
      if (reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_irq !== 1'b0) begin
        tb.fail($sformatf("sys_rst_n low: reg_ack %0b reg_err %0b reg_irq %0b, expected 0", reg_ack, reg_err, reg_irq));
      end
    end
    if (!ch_rst_n && $realtime > 0.1) begin
      if (wr_gate !== 1'b0 || wr_trans !== 4'b0) begin
        tb.fail($sformatf("ch_rst_n low: wr_gate %0b wr_trans %04b, expected 0", wr_gate, wr_trans));
      end
    end
    if (port_checks) begin
      if (reg_ack !== 1'b1) begin
        if (reg_err !== 1'b0 || reg_rdata !== 32'h0) begin
          tb.fail($sformatf("reg_ack low with reg_err %0b reg_rdata %08h", reg_err, reg_rdata));
        end
        if (ack_previous && req_seen && reset_seen) begin
          tb.fail("reg_ack fell while reg_req was still high");
        end
      end else begin
        if (!ack_previous) begin
          if (!req_seen) begin
            tb.fail("reg_ack rose without a request");
          end
          access_we = we_seen;
        end else if (req_seen) begin
          if (reg_err !== err_previous || reg_rdata !== rdata_previous) begin
            tb.fail("reg_err or reg_rdata changed while reg_ack and reg_req were high");
          end
        end
        if ((access_we || reg_err) && reg_rdata !== 32'h0) begin
          tb.fail($sformatf("reg_rdata %08h on a write or a refusal, expected 0", reg_rdata));
        end
      end
    end
    ack_previous = reg_ack === 1'b1;
    err_previous = reg_err === 1'b1;
    rdata_previous = reg_rdata;
  end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      sys_period = period;
    end
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    void'($urandom(seed));
    sys_high = real'(int'(sys_period * 500.0)) / 1000.0;
    sys_skew = 0.3 * sys_period;
    ch_offset = real'($urandom_range(0, 1175)) / 1000.0;
    watchdog_ns = tb.test_time_limit(test_name);
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 16; j++) begin
        precomp_hits[s][j] = 0;
      end
    end
    $display("test %s seed %0d sys_clk %0.3f ns ch_clk %0.3f ns ch_clk offset %0.3f ns",
             test_name, seed, sys_period, ch_period, ch_offset);
    clocks_on = 1;
    fork
      tb.watchdog();
      tb.nrz_driver();
    join_none
    tb.run_test(test_name);
    $display("simulated %0.1f ns, %0d write-symbol cycles checked", $realtime, wp_checked);
    $display("slowest accepted access: local %0d, channel %0d, engine %0d sys_clk cycles", slowest[0], slowest[1], slowest[2]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
