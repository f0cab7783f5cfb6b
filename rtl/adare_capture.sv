module adare_capture
  import adare_pkg::*;
(
  input  logic ch_clk,
  input  logic ch_rst_n,
  input  logic eng_clk,
  input  logic eng_rst_n,
  input  logic test_enable,

  input  logic [SAMPLES_PER_CYCLE*SAMPLE_BITS-1:0] adc_sample,
  input  logic [PHASE_BITS-1:0] adc_phase,
  input  logic adc_valid,

  input  logic eng_on_ch,
  input  logic ch_in_reset,

  input  logic bus_req,
  input  logic bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic cap_ack,
  output logic cap_err,
  output logic [31:0] cap_rdata,

  input  logic run_busy,
  output logic capture_busy,

  input  logic bc_read,
  input  logic [5:0] bc_word,
  input  logic [PHASE_BITS-1:0] bc_phase,
  output logic [WORD_BITS-1:0] bc_rdata,

  output logic ev_capture_done,
  output logic ev_capture_abort,
  output logic ev_short_window,
  output logic ev_overflow
);

  localparam int SAMPLE_WORD_BITS = SAMPLES_PER_CYCLE * SAMPLE_BITS;
  localparam int LENGTH_BITS = 18;
  localparam logic [LENGTH_BITS-1:0] CYCLE_SAMPLES = LENGTH_BITS'(SAMPLES_PER_CYCLE);

  // input flops
  logic in_valid;
  logic in_toggle;
  logic in_reset;
  logic [SAMPLE_WORD_BITS-1:0] in_sample;
  logic [PHASE_BITS-1:0] in_phase;

  always_ff @(posedge ch_clk) begin
    if (!ch_rst_n) begin
      in_valid <= 1'b0;
      in_toggle <= 1'b0;
    end else begin
      in_valid <= adc_valid;
      in_toggle <= ~in_toggle;
    end
  end

  // A channel reset clears in_valid at once, while its synchronized status
  // reaches the engine two edges later. This flag travels with in_valid, so
  // that the end of the window is taken as an abort and not a short window.
  always_ff @(posedge ch_clk) begin
    in_reset <= !ch_rst_n;
  end

  always_ff @(posedge ch_clk) begin
    in_sample <= adc_sample;
    in_phase <= adc_phase;
  end

  // register access decode
  logic access_start;
  logic access_pending;
  logic access_fetch;
  logic select_registers;
  logic select_accumulators;
  logic write_ctrl;
  logic write_ctrl_ok;
  logic write_start;
  logic write_periods;
  logic write_windows;
  logic register_error;
  logic [31:0] register_rdata;
  logic accumulator_refused;

  logic armed;
  logic stopping;
  logic clearing;
  logic [7:0] cap_start;
  logic [10:0] cap_periods;
  logic [LENGTH_BITS-1:0] window_length;
  logic [7:0] cap_windows;
  logic [7:0] windows_done;

  logic arm_request;
  logic abort_request;
  logic clear_request;

  assign access_start = bus_req & ~cap_ack & ~access_pending & ~access_fetch;
  assign select_accumulators = bus_addr[11];
  assign select_registers = ~bus_addr[11];

  assign arm_request = bus_wdata[0];
  assign abort_request = bus_wdata[1];
  assign clear_request = bus_wdata[2];

  always_comb begin
    write_ctrl_ok = 1'b1;
    if ((arm_request & abort_request) | (arm_request & clear_request) | (abort_request & clear_request)) begin
      write_ctrl_ok = 1'b0;
    end
    if (arm_request & (armed | clearing | run_busy | ~eng_on_ch)) begin
      write_ctrl_ok = 1'b0;
    end
    if (clear_request & (armed | run_busy)) begin
      write_ctrl_ok = 1'b0;
    end
  end

  always_comb begin
    register_error = 1'b0;
    register_rdata = '0;
    case (bus_addr[2:0])
      3'd0: begin
        register_rdata[0] = armed;
        register_rdata[2] = clearing;
        register_error = bus_we & ~write_ctrl_ok;
      end
      3'd1: begin
        register_rdata[7:0] = cap_start;
        register_error = bus_we & (armed | (bus_wdata[7:0] == 8'd255));
      end
      3'd2: begin
        register_rdata[10:0] = cap_periods;
        register_error = bus_we & (armed | (bus_wdata[10:0] == 11'd0) | (bus_wdata[10:0] > 11'(MAX_PERIODS)));
      end
      3'd3: begin
        register_rdata[7:0] = cap_windows;
        register_error = bus_we & (armed | (bus_wdata[7:0] == 8'd0));
      end
      3'd4: begin
        register_rdata[0] = armed;
        register_rdata[1] = clearing;
        register_rdata[15:8] = windows_done;
        register_error = bus_we;
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

  assign write_ctrl = access_start & select_registers & bus_we & (bus_addr[2:0] == 3'd0) & write_ctrl_ok;
  assign write_start = access_start & select_registers & bus_we & (bus_addr[2:0] == 3'd1) & ~register_error;
  assign write_periods = access_start & select_registers & bus_we & (bus_addr[2:0] == 3'd2) & ~register_error;
  assign write_windows = access_start & select_registers & bus_we & (bus_addr[2:0] == 3'd3) & ~register_error;

  assign accumulator_refused = bus_we | armed | clearing;

  // window settings
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      cap_start <= '0;
      cap_periods <= 11'd1;
      window_length <= LENGTH_BITS'(PATTERN_LENGTH);
      cap_windows <= 8'd1;
    end else begin
      if (write_start) begin
        cap_start <= bus_wdata[7:0];
      end
      if (write_periods) begin
        cap_periods <= bus_wdata[10:0];
      end
      // periods x 255; the shift wraps at 1,024 periods, but the difference still fits
      window_length <= ({7'd0, cap_periods} << 8) - {7'd0, cap_periods};
      if (write_windows) begin
        cap_windows <= bus_wdata[7:0];
      end
    end
  end

  // window tracking and pattern position
  logic toggle_previous;
  logic in_fresh;
  logic valid_previous;
  logic window_active;
  logic accepting;
  logic window_start;
  logic window_take;
  logic [7:0] position_now;
  logic [7:0] position_next;
  logic [7:0] position_advanced;
  logic [LENGTH_BITS-1:0] left_now;
  logic [LENGTH_BITS-1:0] window_left;
  logic window_complete;
  logic last_window;
  logic [SAMPLES_PER_CYCLE-1:0] take_now;

  logic stage_valid;
  logic [7:0] stage_position;
  logic [PHASE_BITS-1:0] stage_phase;
  logic [SAMPLE_WORD_BITS-1:0] stage_sample;
  logic [SAMPLES_PER_CYCLE-1:0] stage_take;

  logic end_done;
  logic end_abort;
  logic end_short;
  logic end_capture;
  logic [1:0] drain_count;
  logic [2:0] end_kind;

  // A cycle counts only if the input stage has toggled since the last edge and eng_on_ch is
  // high. eng_on_ch falls as soon as a forced switch is requested, before eng_clk can leave
  // ch_clk, so an engine edge from sys_clk never uses what the input flops hold.
  assign in_fresh = eng_on_ch & (in_toggle ^ toggle_previous);
  assign accepting = armed & ~stopping;
  assign window_start = accepting & in_fresh & in_valid & ~valid_previous;
  assign window_take = window_start | (accepting & in_fresh & window_active & in_valid);
  assign position_now = window_start ? cap_start : position_next;
  assign left_now = window_start ? window_length : window_left;
  assign window_complete = window_take & (left_now <= CYCLE_SAMPLES);
  assign last_window = (windows_done + 8'd1) == cap_windows;

  always_comb begin
    position_advanced = position_now + 8'd4;
    if (position_now >= 8'(PATTERN_LENGTH - SAMPLES_PER_CYCLE)) begin
      position_advanced = position_now - 8'(PATTERN_LENGTH - SAMPLES_PER_CYCLE);
    end
  end

  // the last cycle of a window takes only the samples that complete its periods
  always_comb begin
    case (left_now)
      18'd1: take_now = 4'b0001;
      18'd2: take_now = 4'b0011;
      18'd3: take_now = 4'b0111;
      default: take_now = 4'b1111;
    endcase
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      toggle_previous <= 1'b0;
      valid_previous <= 1'b0;
      window_active <= 1'b0;
    end else begin
      toggle_previous <= in_toggle;
      valid_previous <= in_valid;
      if (!accepting | end_capture | window_complete | ~in_valid) begin
        window_active <= 1'b0;
      end else if (window_start) begin
        window_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (window_take) begin
      position_next <= position_advanced;
      window_left <= left_now - CYCLE_SAMPLES;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= window_take;
    end
  end

  always_ff @(posedge eng_clk) begin
    stage_position <= position_now;
    stage_phase <= in_phase;
    stage_sample <= in_sample;
    stage_take <= take_now;
  end

  // capture control
  assign end_done = window_complete & last_window;
  assign end_short = accepting & in_fresh & window_active & ~in_valid & ~in_reset;
  assign end_abort = accepting & ((write_ctrl & abort_request) | ch_in_reset | (in_fresh & in_reset) | ~eng_on_ch);
  assign end_capture = end_done | end_short | end_abort;

  // an ended capture stays armed until the words already taken have been written and their
  // overflow flags are out, so the ending event comes last
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      armed <= 1'b0;
      stopping <= 1'b0;
      drain_count <= '0;
      end_kind <= '0;
      windows_done <= '0;
    end else begin
      if (write_ctrl & arm_request) begin
        armed <= 1'b1;
        windows_done <= '0;
      end else if (window_complete) begin
        windows_done <= windows_done + 8'd1;
      end
      if (end_capture) begin
        stopping <= 1'b1;
        drain_count <= 2'd2;
        end_kind <= {end_done, end_short & ~end_done, end_abort & ~end_done & ~end_short};
      end else if (stopping) begin
        drain_count <= drain_count - 2'd1;
        if (drain_count == 2'd0) begin
          armed <= 1'b0;
          stopping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      ev_capture_done <= 1'b0;
      ev_short_window <= 1'b0;
      ev_capture_abort <= 1'b0;
    end else begin
      ev_capture_done <= stopping & (drain_count == 2'd0) & end_kind[2];
      ev_short_window <= stopping & (drain_count == 2'd0) & end_kind[1];
      ev_capture_abort <= stopping & (drain_count == 2'd0) & end_kind[0];
    end
  end

  // clear sequence, which ends when the write of the last request has landed
  localparam logic [7:0] CLEAR_END = 8'((1 << ACC_ADDR_BITS) + 1);

  logic [7:0] clear_count;
  logic clear_issue;

  assign clear_issue = clearing & ~clear_count[7];

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      clearing <= 1'b0;
      clear_count <= '0;
    end else begin
      if (write_ctrl & clear_request) begin
        clearing <= 1'b1;
        clear_count <= '0;
      end else if (clearing) begin
        clear_count <= clear_count + 8'd1;
        if (clear_count == CLEAR_END) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      capture_busy <= 1'b0;
    end else begin
      capture_busy <= armed | clearing | (write_ctrl & (arm_request | clear_request));
    end
  end

  // word and field of each sample
  logic [5:0] first_word;
  logic [2:0] second_block;
  logic [1:0] first_field;
  logic word_wrap;
  logic [2:0] first_bank;
  logic [2:0] second_bank;
  logic [SAMPLES_PER_CYCLE-1:0] first_fields;
  logic [SAMPLES_PER_CYCLE-1:0] second_fields;
  logic [SAMPLE_WORD_BITS-1:0] first_samples;
  logic [SAMPLE_WORD_BITS-1:0] second_samples;

  assign first_word = stage_position[7:2];
  assign first_field = stage_position[1:0];
  assign word_wrap = first_word == 6'd63;
  assign second_block = word_wrap ? 3'd0 : first_word[5:3] + {2'b0, &first_word[2:0]};
  assign first_bank = first_word[2:0];
  assign second_bank = first_bank + 3'd1;

  // position 255 is skipped, so after the wrap the second word starts one sample earlier;
  // fields without a sample get zero, because the forwarding register keeps the whole sum
  always_comb begin
    for (int i = 0; i < SAMPLES_PER_CYCLE; i++) begin
      logic [1:0] first_index;
      logic [1:0] second_index;
      first_index = 2'(i) - first_field;
      second_index = 2'(i) - first_field - {1'b0, word_wrap};
      first_fields[i] = (2'(i) >= first_field) & ~(word_wrap & (i == SAMPLES_PER_CYCLE - 1)) & stage_take[first_index];
      second_fields[i] = ((2'(i) < first_field) | (word_wrap & (2'(i) == first_field))) & stage_take[second_index];
      first_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = first_fields[i] ? stage_sample[SAMPLE_BITS*first_index +: SAMPLE_BITS] : '0;
      second_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = second_fields[i] ? stage_sample[SAMPLE_BITS*second_index +: SAMPLE_BITS] : '0;
    end
  end

  // bank requests
  logic [ACC_MACROS-1:0] request_valid;
  logic [ACC_MACROS-1:0][ACC_ADDR_BITS-1:0] request_address;
  logic [ACC_MACROS-1:0][SAMPLES_PER_CYCLE-1:0] request_fields;
  logic [ACC_MACROS-1:0][SAMPLE_WORD_BITS-1:0] request_samples;

  always_comb begin
    for (int m = 0; m < ACC_MACROS; m++) begin
      request_valid[m] = 1'b0;
      request_address[m] = {stage_phase, first_word[5:3]};
      request_fields[m] = '0;
      request_samples[m] = '0;
      if (clear_issue) begin
        request_valid[m] = 1'b1;
        request_address[m] = clear_count[ACC_ADDR_BITS-1:0];
        request_fields[m] = '1;
      end else if (first_bank == 3'(m)) begin
        request_valid[m] = stage_valid & (|first_fields);
        request_fields[m] = first_fields;
        request_samples[m] = first_samples;
      end else if (second_bank == 3'(m)) begin
        request_valid[m] = stage_valid & (|second_fields);
        request_address[m] = {stage_phase, second_block};
        request_fields[m] = second_fields;
        request_samples[m] = second_samples;
      end
    end
  end

  // macro reads for the broadcast and for firmware
  logic firmware_go;
  logic [2:0] firmware_bank;
  logic [ACC_MACROS-1:0] external_read;
  logic [ACC_MACROS-1:0][ACC_ADDR_BITS-1:0] external_address;
  logic [ACC_MACROS-1:0][WORD_BITS-1:0] ram_read_data;
  logic broadcast_fetch;
  logic [2:0] broadcast_bank;

  assign firmware_bank = bus_addr[3:1];
  assign firmware_go = access_pending & ~(bc_read & (bc_word[2:0] == firmware_bank));

  always_comb begin
    for (int m = 0; m < ACC_MACROS; m++) begin
      external_read[m] = 1'b0;
      external_address[m] = bus_addr[10:4];
      if (bc_read & (bc_word[2:0] == 3'(m))) begin
        external_read[m] = 1'b1;
        external_address[m] = {bc_phase, bc_word[5:3]};
      end else if (firmware_go & (firmware_bank == 3'(m))) begin
        external_read[m] = 1'b1;
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      broadcast_fetch <= 1'b0;
    end else begin
      broadcast_fetch <= bc_read;
    end
  end

  always_ff @(posedge eng_clk) begin
    broadcast_bank <= bc_word[2:0];
    if (broadcast_fetch) begin
      bc_rdata <= ram_read_data[broadcast_bank];
    end
  end

  // register port answer
  logic [31:0] firmware_word;

  assign firmware_word = bus_addr[0] ? ram_read_data[firmware_bank][63:32] : ram_read_data[firmware_bank][31:0];

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      cap_ack <= 1'b0;
      cap_err <= 1'b0;
      cap_rdata <= '0;
      access_pending <= 1'b0;
      access_fetch <= 1'b0;
    end else begin
      cap_ack <= 1'b0;
      cap_err <= 1'b0;
      cap_rdata <= '0;
      access_fetch <= firmware_go;
      if (firmware_go) begin
        access_pending <= 1'b0;
      end
      if (access_fetch) begin
        cap_ack <= 1'b1;
        cap_rdata <= firmware_word;
      end
      if (access_start & select_registers) begin
        cap_ack <= 1'b1;
        cap_err <= register_error;
        if (!bus_we & !register_error) begin
          cap_rdata <= register_rdata;
        end
      end
      if (access_start & select_accumulators) begin
        if (accumulator_refused) begin
          cap_ack <= 1'b1;
          cap_err <= 1'b1;
        end else begin
          access_pending <= 1'b1;
        end
      end
    end
  end

  // banks and macros
  logic [ACC_MACROS-1:0] bank_overflow;
  logic [ACC_MACROS-1:0] ram_read_enable;
  logic [ACC_MACROS-1:0][ACC_ADDR_BITS-1:0] ram_read_address;
  logic [ACC_MACROS-1:0] ram_write_enable;
  logic [ACC_MACROS-1:0][ACC_ADDR_BITS-1:0] ram_write_address;
  logic [ACC_MACROS-1:0][WORD_BITS-1:0] ram_write_mask;
  logic [ACC_MACROS-1:0][WORD_BITS-1:0] ram_write_data;

  for (genvar m = 0; m < ACC_MACROS; m++) begin : g_bank
    adare_acc_bank u_acc_bank (
      .eng_clk(eng_clk),
      .eng_rst_n(eng_rst_n),
      .clear(clearing),
      .request_valid(request_valid[m]),
      .request_address(request_address[m]),
      .request_fields(request_fields[m]),
      .request_samples(request_samples[m]),
      .external_read(external_read[m]),
      .external_address(external_address[m]),
      .ram_read_enable(ram_read_enable[m]),
      .ram_read_address(ram_read_address[m]),
      .ram_read_data(ram_read_data[m]),
      .ram_write_enable(ram_write_enable[m]),
      .ram_write_address(ram_write_address[m]),
      .ram_write_mask(ram_write_mask[m]),
      .ram_write_data(ram_write_data[m]),
      .overflow(bank_overflow[m])
    );
  end

  adare_acc_ram u_acc_ram0 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[0]),
    .read_address(ram_read_address[0]),
    .read_data(ram_read_data[0]),
    .write_enable(ram_write_enable[0]),
    .write_address(ram_write_address[0]),
    .write_mask(ram_write_mask[0]),
    .write_data(ram_write_data[0])
  );

  adare_acc_ram u_acc_ram1 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[1]),
    .read_address(ram_read_address[1]),
    .read_data(ram_read_data[1]),
    .write_enable(ram_write_enable[1]),
    .write_address(ram_write_address[1]),
    .write_mask(ram_write_mask[1]),
    .write_data(ram_write_data[1])
  );

  adare_acc_ram u_acc_ram2 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[2]),
    .read_address(ram_read_address[2]),
    .read_data(ram_read_data[2]),
    .write_enable(ram_write_enable[2]),
    .write_address(ram_write_address[2]),
    .write_mask(ram_write_mask[2]),
    .write_data(ram_write_data[2])
  );

  adare_acc_ram u_acc_ram3 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[3]),
    .read_address(ram_read_address[3]),
    .read_data(ram_read_data[3]),
    .write_enable(ram_write_enable[3]),
    .write_address(ram_write_address[3]),
    .write_mask(ram_write_mask[3]),
    .write_data(ram_write_data[3])
  );

  adare_acc_ram u_acc_ram4 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[4]),
    .read_address(ram_read_address[4]),
    .read_data(ram_read_data[4]),
    .write_enable(ram_write_enable[4]),
    .write_address(ram_write_address[4]),
    .write_mask(ram_write_mask[4]),
    .write_data(ram_write_data[4])
  );

  adare_acc_ram u_acc_ram5 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[5]),
    .read_address(ram_read_address[5]),
    .read_data(ram_read_data[5]),
    .write_enable(ram_write_enable[5]),
    .write_address(ram_write_address[5]),
    .write_mask(ram_write_mask[5]),
    .write_data(ram_write_data[5])
  );

  adare_acc_ram u_acc_ram6 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[6]),
    .read_address(ram_read_address[6]),
    .read_data(ram_read_data[6]),
    .write_enable(ram_write_enable[6]),
    .write_address(ram_write_address[6]),
    .write_mask(ram_write_mask[6]),
    .write_data(ram_write_data[6])
  );

  adare_acc_ram u_acc_ram7 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .read_enable(ram_read_enable[7]),
    .read_address(ram_read_address[7]),
    .read_data(ram_read_data[7]),
    .write_enable(ram_write_enable[7]),
    .write_address(ram_write_address[7]),
    .write_mask(ram_write_mask[7]),
    .write_data(ram_write_data[7])
  );

  // overflow event, at most every other cycle
  // Each pulse flips a toggle that sys_clk samples. With eng_clk as fast as
  // sys_clk, two flips in consecutive cycles could fall between two samples
  // and cancel, so a burst of overflows pulses every second cycle.
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= |bank_overflow & ~ev_overflow;
    end
  end

endmodule
