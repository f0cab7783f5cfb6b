`timescale 1ns/1ps

module adare_lane_tb;

  localparam int REGRESSORS = adare_pkg::REGRESSORS;
  localparam int FIELDS = 4;
  localparam int WORDS = 64;
  localparam int PERIOD = 255;
  localparam int CLASSES = 16;

  // edges from the last word to res_done
  localparam int DONE_DELAY = 4;
  localparam int WATCHDOG_CYCLES = 400000;

  real period_ns;
  string test_name;
  int seed;

  logic eng_clk;
  logic eng_rst_n;
  logic bc_valid;
  logic bc_start;
  logic bc_last;
  logic [FIELDS-1:0] bc_field_valid;
  logic [63:0] bc_data;
  logic cfg_valid;
  logic [4:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [1:0] res_sel;
  logic [39:0] res_data;
  logic res_done;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  adare_lane dut (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(bc_valid),
    .bc_start(bc_start),
    .bc_last(bc_last),
    .bc_field_valid(bc_field_valid),
    .bc_data(bc_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .res_sel(res_sel),
    .res_data(res_data),
    .res_done(res_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers (xorshift64, own state so that runs repeat in any simulator)
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // pattern
  logic pattern [PERIOD];

  int errors;
  int edge_count;

  task automatic error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic build_pattern();
    logic bits [PERIOD + 8];
    logic [15:0] head;
    for (int n = 0; n < 8; n++) begin
      bits[n] = 1'b1;
    end
    for (int n = 0; n < PERIOD; n++) begin
      bits[n + 8] = bits[n] ^ bits[n + 2] ^ bits[n + 3] ^ bits[n + 4];
    end
    for (int n = 0; n < PERIOD; n++) begin
      pattern[n] = bits[n];
    end
    for (int n = 0; n < 16; n++) begin
      head[15 - n] = bits[n];
    end
    if (head != 16'b1111_1111_0000_1011) begin
      error($sformatf("pattern begins %b", head));
    end
    for (int n = 0; n < 8; n++) begin
      if (bits[PERIOD + n] != bits[n]) begin
        error("pattern period is not 255");
      end
    end
  endtask

  function automatic int pattern_at(int index);
    return int'(pattern[((index % PERIOD) + PERIOD) % PERIOD]);
  endfunction

  // reference configuration
  logic model_mode [REGRESSORS];
  int model_lag [REGRESSORS];
  logic [7:0] model_weight [REGRESSORS][CLASSES];

  task automatic model_config_reset();
    for (int r = 0; r < REGRESSORS; r++) begin
      model_mode[r] = 1'b0;
      model_lag[r] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        model_weight[r][c] = 8'd0;
      end
    end
  endtask

  task automatic model_config_write(logic [4:0] address, logic [31:0] data);
    int r;
    int word;
    r = int'(address[4:3]);
    word = int'(address[2:0]);
    if (r >= REGRESSORS) begin
      return;
    end
    if (word == 0) begin
      model_mode[r] = data[0];
      model_lag[r] = int'(data[15:8]);
    end else if (word >= 4) begin
      for (int b = 0; b < 4; b++) begin
        model_weight[r][4 * (word - 4) + b] = data[8 * b +: 8];
      end
    end
  endtask

  function automatic int class_at(int r, int position);
    int lag;
    int value;
    lag = model_lag[r] % PERIOD;
    value = 0;
    for (int j = 0; j < 4; j++) begin
      value = (value << 1) | pattern_at(position - lag - j);
    end
    return value;
  endfunction

  function automatic longint weight_at(int r, int position);
    int value;
    value = class_at(r, position);
    if (model_mode[r]) begin
      return longint'($signed(model_weight[r][value]));
    end
    return (value >= 8) ? 64'sd1 : -64'sd1;
  endfunction

  // reference pass and checks
  typedef struct packed {
    int due;
    int start_edge;
    logic defined;
    logic [3:0][39:0] sums;
  } pass_result_t;

  pass_result_t pending [$];

  int check_from;
  logic pass_open;
  logic pass_defined;
  int pass_start;
  int pass_words;
  longint pass_sum [REGRESSORS];
  logic pass_derivative;

  logic expect_done;
  logic expect_data_known;
  logic [39:0] expect_data;
  logic [3:0][39:0] hold_model;
  logic hold_known;
  logic [1:0] select_previous;
  logic [1:0] expect_select;

  int passes_started;
  int passes_checked;
  int passes_dropped;
  int done_seen_count;
  int data_checks [4];
  int class_uses [CLASSES];
  int lag_uses [256];
  int largest_pass_cycles;
  logic [39:0] sum_bits_high;
  logic [39:0] sum_bits_low;

  task automatic model_word();
    longint sample;
    if (bc_start) begin
      if (pass_open) begin
        passes_dropped++;
      end
      pass_open = 1'b1;
      pass_defined = 1'b1;
      pass_start = edge_count;
      pass_words = 0;
      pass_derivative = 1'b0;
      for (int r = 0; r < REGRESSORS; r++) begin
        pass_sum[r] = 0;
        lag_uses[model_lag[r]]++;
        if (model_mode[r]) begin
          pass_derivative = 1'b1;
        end
      end
      passes_started++;
    end
    if (!pass_open) begin
      return;
    end
    for (int i = 0; i < FIELDS; i++) begin
      if (bc_field_valid[i]) begin
        sample = longint'($signed(bc_data[16 * i +: 16]));
        for (int r = 0; r < REGRESSORS; r++) begin
          pass_sum[r] += weight_at(r, 4 * pass_words + i) * sample;
          if (model_mode[r] && sample != 0) begin
            class_uses[class_at(r, 4 * pass_words + i)]++;
          end
        end
      end
    end
    pass_words++;
    if (bc_last) begin
      pass_result_t result;
      result.due = edge_count + DONE_DELAY;
      result.start_edge = pass_start;
      result.defined = pass_defined;
      result.sums = '0;
      for (int r = 0; r < REGRESSORS; r++) begin
        result.sums[r] = pass_sum[r][39:0];
      end
      pending.push_back(result);
      pass_open = 1'b0;
    end
  endtask

  task automatic monitor_edge();
    logic done_seen;
    logic [39:0] data_seen;
    pass_result_t result;
    done_seen = res_done;
    data_seen = res_data;
    edge_count++;

    // outputs set by the previous edge
    if (scan_out !== 2'b00) begin
      error("scan_out not tied low");
    end
    if (edge_count - 1 >= check_from) begin
      if (done_seen !== expect_done) begin
        error($sformatf("res_done %b, expected %b", done_seen, expect_done));
      end
      if (done_seen === 1'b1) begin
        done_seen_count++;
      end
      if (expect_data_known) begin
        data_checks[expect_select]++;
        if (data_seen !== expect_data) begin
          error($sformatf("res_data %h for select %0d, expected %h", data_seen, expect_select, expect_data));
        end
      end
    end

    // outputs expected after this edge
    expect_data = hold_model[select_previous];
    expect_data_known = hold_known;
    expect_select = select_previous;
    expect_done = 1'b0;
    if (pending.size() > 0 && pending[0].due == edge_count) begin
      result = pending.pop_front();
      expect_done = 1'b1;
      hold_model = result.sums;
      hold_known = result.defined;
      if (result.defined) begin
        passes_checked++;
        for (int r = 0; r < REGRESSORS; r++) begin
          sum_bits_high |= result.sums[r];
          sum_bits_low |= ~result.sums[r];
        end
      end
      if (edge_count - result.start_edge > largest_pass_cycles) begin
        largest_pass_cycles = edge_count - result.start_edge;
      end
    end

    // inputs sampled at this edge
    // A reset drops the open pass and every pass whose res_done is still due,
    // and clears the configuration.
    if (eng_rst_n !== 1'b1) begin
      if (pass_open) begin
        passes_dropped++;
      end
      passes_dropped += pending.size();
      pass_open = 1'b0;
      pending.delete();
      model_config_reset();
      if (check_from > edge_count + 1) begin
        check_from = edge_count + 1;
      end
    end else begin
      if (bc_valid) begin
        model_word();
      end
      if (cfg_valid) begin
        if (pass_open) begin
          pass_defined = 1'b0;
        end
        model_config_write(cfg_addr, cfg_wdata);
      end
    end
    select_previous = res_sel;
  endtask

  always @(posedge eng_clk) begin
    monitor_edge();
  end

  // clock
  initial begin
    eng_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      eng_clk = ~eng_clk;
    end
  end

  // stimulus
  int stimulus_cycle;
  int reset_from;
  int reset_to;
  logic reset_seen;

  task automatic next_cycle();
    @(negedge eng_clk);
    stimulus_cycle++;
    res_sel = 2'(random32());
    bc_valid = 1'b0;
    bc_start = random32() % 2 == 0;
    bc_last = random32() % 2 == 0;
    bc_field_valid = 4'(random32());
    bc_data = random64();
    cfg_valid = 1'b0;
    cfg_addr = 5'(random32());
    cfg_wdata = random32();
    eng_rst_n = 1'b1;
    if (stimulus_cycle >= reset_from && stimulus_cycle < reset_to) begin
      eng_rst_n = 1'b0;
      bc_valid = random32() % 2 == 0;
      cfg_valid = random32() % 2 == 0;
      reset_seen = 1'b1;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic schedule_reset(int delay, int length);
    reset_from = stimulus_cycle + 1 + delay;
    reset_to = reset_from + length;
  endtask

  task automatic reset_now(int length);
    schedule_reset(0, length);
    idle(length);
  endtask

  task automatic set_config(int r, int word, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr = {2'(r), 3'(word)};
    cfg_wdata = data;
  endtask

  task automatic write_config(int r, int word, logic [31:0] data);
    next_cycle();
    set_config(r, word, data);
  endtask

  function automatic logic [31:0] control_word(logic mode, int lag);
    logic [31:0] data;
    data = random32();
    data[15:8] = 8'(lag);
    data[0] = mode;
    return data;
  endfunction

  task automatic write_reserved();
    write_config(random_below(4), 1 + random_below(3), random32());
  endtask

  task automatic write_weight_word(int r, int word, int kind);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      data[8 * b +: 8] = weight_value(kind);
    end
    write_config(r, word, data);
  endtask

  // the four words go in a random order, so that a write reaching another word's classes shows
  task automatic write_weights(int r, int kind);
    int order [4];
    int first;
    first = random_below(4);
    for (int n = 0; n < 4; n++) begin
      order[n] = 4 + (first + ((first % 2 == 0) ? n : 4 - n)) % 4;
    end
    for (int n = 0; n < 4; n++) begin
      write_weight_word(r, order[n], kind);
    end
  endtask

  function automatic logic [7:0] weight_value(int kind);
    case (kind)
      1: return (random32() % 2 == 0) ? 8'h80 : 8'h7f;
      2: return 8'h80;
      3: return 8'h7f;
      default: return 8'(random32());
    endcase
  endfunction

  // sample kinds: 0 random, 1 averaged 6-bit range, 2 full scale of either sign,
  // 3 negative full scale, 4 positive full scale, 5 mixed extremes and zero
  function automatic logic [15:0] sample_value(int kind);
    case (kind)
      1: return 16'(random_below(4096) - 2048);
      2: return (random32() % 2 == 0) ? 16'h8000 : 16'h7fff;
      3: return 16'h8000;
      4: return 16'h7fff;
      5: begin
        case (random_below(4))
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'h0000;
          default: return 16'h0001;
        endcase
      end
      default: return 16'(random32());
    endcase
  endfunction

  // passes: gaps and lowered field flags in percent
  task automatic send_pass(int gap_percent, int invalid_percent, int sample_kind, logic abort_on_reset);
    reset_seen = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      while (w > 0 && random_below(100) < gap_percent) begin
        next_cycle();
      end
      next_cycle();
      if (abort_on_reset && reset_seen) begin
        return;
      end
      bc_valid = 1'b1;
      bc_start = w == 0;
      bc_last = w == WORDS - 1;
      bc_field_valid = 4'b1111;
      for (int i = 0; i < FIELDS; i++) begin
        bc_data[16 * i +: 16] = sample_value(sample_kind);
        if (random_below(100) < invalid_percent) begin
          bc_field_valid[i] = 1'b0;
        end
      end
      if (w == WORDS - 1) begin
        bc_field_valid[3] = 1'b0;
      end
    end
  endtask

  task automatic configure(int r, logic mode, int lag, int weight_kind);
    write_config(r, 0, control_word(mode, lag));
    if (mode) begin
      write_weights(r, weight_kind);
    end
  endtask

  // tests
  task automatic test_dipulse();
    int lags [6] = '{0, 1, 2, 3, 254, 255};
    for (int r = 0; r < REGRESSORS; r++) begin
      configure(r, 1'b0, lags[r], 0);
    end
    send_pass(0, 0, 0, 1'b0);
    send_pass(0, 0, 0, 1'b0);
    idle(2);
    for (int r = 0; r < REGRESSORS; r++) begin
      configure(r, 1'b0, lags[(r + 2) % 6], 0);
    end
    send_pass(0, 0, 2, 1'b0);
    for (int base = 0; base < 256; base += REGRESSORS) begin
      for (int r = 0; r < REGRESSORS; r++) begin
        configure(r, 1'b0, base + r, 0);
      end
      send_pass(0, 0, (base / 4) % 3, 1'b0);
    end
  endtask

  task automatic test_derivative();
    for (int round = 0; round < 64; round++) begin
      int kind;
      for (int r = 0; r < REGRESSORS; r++) begin
        configure(r, 1'b1, (round == 0) ? r : (4 * round + r + 3) % 256, round % 4);
      end
      if (round % 8 == 0) begin
        write_reserved();
        write_reserved();
      end
      kind = round % 3;
      send_pass(0, 0, kind, 1'b0);
      if (round % 4 == 1) begin
        send_pass(0, 0, kind, 1'b0);
      end
    end
    for (int round = 0; round < 8; round++) begin
      for (int r = 0; r < REGRESSORS; r++) begin
        configure(r, random_below(2) == 1, random_below(256), 0);
      end
      send_pass(0, 0, 0, 1'b0);
    end
  endtask

  task automatic test_extreme();
    for (int round = 0; round < 24; round++) begin
      for (int r = 0; r < REGRESSORS; r++) begin
        configure(r, round % 4 != 3, random_below(256), 1 + (round + r) % 3);
      end
      send_pass(0, 0, 2 + round % 4, 1'b0);
      send_pass(0, 0, 2 + (round + 1) % 4, 1'b0);
    end
  endtask

  task automatic test_mixed();
    for (int round = 0; round < 60; round++) begin
      int changes;
      changes = random_below(4);
      for (int c = 0; c < changes; c++) begin
        case (random_below(5))
          0: configure(random_below(4), random_below(2) == 1, random_below(256), random_below(4));
          1: write_reserved();
          2: write_weights(random_below(4), random_below(4));
          3: write_weight_word(random_below(4), 4 + random_below(4), random_below(4));
          default: write_config(random_below(4), 0, control_word(random_below(2) == 1, random_below(256)));
        endcase
      end
      idle(random_below(3));
      send_pass(random_below(3) == 0 ? 10 : 0, random_below(2) == 0 ? 10 : 0, random_below(6), 1'b0);
      // a write in the cycle of the last word belongs to the next pass
      if (random_below(3) == 0) begin
        set_config(random_below(4), 0, control_word(random_below(2) == 1, random_below(256)));
      end
    end
  endtask

  task automatic test_reset();
    for (int offset = 0; offset < 76; offset++) begin
      for (int r = 0; r < REGRESSORS; r++) begin
        configure(r, 1'b1, random_below(256), 0);
      end
      send_pass(0, 0, 0, 1'b0);
      schedule_reset(offset, 1 + random_below(3));
      send_pass(offset % 5 == 0 ? 5 : 0, 0, 0, offset % 2 == 0);
      while (stimulus_cycle <= reset_to) begin
        next_cycle();
      end
      case (offset % 3)
        0: begin
          // defaults after reset: dipulse at lag 0
          send_pass(0, 0, 0, 1'b0);
        end
        1: begin
          // derivative mode with the weights cleared by reset
          write_config(offset % 4, 0, control_word(1'b1, offset));
          send_pass(0, 0, 0, 1'b0);
        end
        default: begin
          configure(offset % 4, 1'b1, offset, 0);
          send_pass(0, 0, 0, 1'b0);
        end
      endcase
      idle(DONE_DELAY + 2);
    end

    // a pass and a write in the first cycle after reset
    reset_now(3);
    send_pass(0, 0, 0, 1'b0);
    reset_now(1);
    write_config(1, 0, control_word(1'b1, 77));
    write_weights(1, 0);
    send_pass(0, 0, 0, 1'b0);
    reset_now(2);
    send_pass(0, 0, 0, 1'b0);
  endtask

  task automatic test_workload();
    for (int r = 0; r < REGRESSORS; r++) begin
      configure(r, 1'b1, random_below(256), 0);
    end
    repeat (200) begin
      send_pass(0, 0, 1, 1'b0);
    end
  endtask

  task automatic finish();
    idle(DONE_DELAY + 4);
    if (passes_checked == 0) begin
      error("no pass was checked");
    end
    if (pending.size() != 0 || pass_open) begin
      error("a pass did not complete");
    end
    for (int s = 0; s < 4; s++) begin
      if (data_checks[s] == 0) begin
        error($sformatf("res_sel %0d never checked", s));
      end
    end
    $display("passes started %0d, checked %0d, dropped by reset %0d, res_done seen %0d",
             passes_started, passes_checked, passes_dropped, done_seen_count);
    $display("res_data checks %0d %0d %0d %0d", data_checks[0], data_checks[1], data_checks[2], data_checks[3]);
    if (test_name == "derivative" || test_name == "mixed") begin
      for (int c = 0; c < CLASSES; c++) begin
        if (class_uses[c] == 0) begin
          error($sformatf("weight class %0d never used", c));
        end
      end
    end
    if (test_name == "dipulse") begin
      for (int lag = 0; lag < 256; lag++) begin
        if (lag_uses[lag] == 0) begin
          error($sformatf("lag %0d never used", lag));
        end
      end
    end
    if (test_name == "extreme") begin
      if (sum_bits_high != '1 || sum_bits_low != '1) begin
        error($sformatf("sum bits not toggled: %h %h", sum_bits_high, sum_bits_low));
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE pass_cycles %0d", largest_pass_cycles);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    void'(random32());

    errors = 0;
    edge_count = 0;
    check_from = 32'h7fff_ffff;
    pending.delete();
    pass_open = 1'b0;
    pass_defined = 1'b0;
    pass_words = 0;
    pass_start = 0;
    expect_done = 1'b0;
    expect_data_known = 1'b0;
    expect_data = '0;
    hold_model = '0;
    hold_known = 1'b0;
    select_previous = 2'd0;
    expect_select = 2'd0;
    passes_started = 0;
    passes_checked = 0;
    passes_dropped = 0;
    done_seen_count = 0;
    largest_pass_cycles = 0;
    sum_bits_high = '0;
    sum_bits_low = '0;
    for (int s = 0; s < 4; s++) begin
      data_checks[s] = 0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      class_uses[c] = 0;
    end
    for (int lag = 0; lag < 256; lag++) begin
      lag_uses[lag] = 0;
    end
    model_config_reset();
    build_pattern();

    stimulus_cycle = 0;
    reset_from = 0;
    reset_to = 6;
    reset_seen = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;
    eng_rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_start = 1'b0;
    bc_last = 1'b0;
    bc_field_valid = '0;
    bc_data = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    res_sel = '0;

    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    idle(8);

    case (test_name)
      "dipulse": test_dipulse();
      "derivative": test_derivative();
      "extreme": test_extreme();
      "mixed": test_mixed();
      "reset": test_reset();
      "workload": test_workload();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
