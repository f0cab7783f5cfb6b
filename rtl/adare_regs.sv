module adare_regs
  import adare_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [31:0] reg_rdata,
  output logic reg_irq,

  output logic eng_sel,
  output logic force_sys,
  input  logic mux_on_ch,
  input  logic mux_uses_ch,
  input  logic mux_settled,

  input  logic ch_activity,
  input  logic ch_rst_n,
  input  logic capture_busy,
  input  logic run_busy,
  input  logic [5:0] event_toggle,

  output logic ch_req,
  output logic ch_we,
  output logic [11:0] ch_addr,
  output logic [31:0] ch_wdata,
  input  logic ch_ack,
  input  logic ch_err,
  input  logic [31:0] ch_rdata,

  output logic eng_req,
  output logic eng_we,
  output logic [11:0] eng_addr,
  output logic [31:0] eng_wdata,
  input  logic eng_ack,
  input  logic eng_err,
  input  logic [31:0] eng_rdata
);

  localparam int IRQ_BITS = 8;

  logic request_req;
  logic request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  logic activity_sync;
  logic activity_last;
  logic activity;
  logic [3:0] idle_count;
  logic ch_active;
  logic ch_lost;
  logic idle_lost;
  logic reset_ending;
  logic ch_rst_sync_n;
  logic ch_in_reset;

  logic capture_busy_sync;
  logic run_busy_sync;
  logic [3:0] start_hold;
  logic engine_start;
  logic engine_busy;

  logic [5:0] event_sync;
  logic [5:0] event_last;
  logic on_ch_last;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;

  logic accept;
  logic local_access;
  logic channel_access;
  logic pending_ch;
  logic pending_eng;
  logic issued;
  logic local_err;
  logic [31:0] local_rdata;
  logic [15:0] revision;
  logic select_change;
  logic clock_write_ok;
  logic clock_write;
  logic irq_enable_write;

  logic ch_refuse;
  logic ch_issue;
  logic ch_idle;
  logic ch_done;
  logic eng_refuse;
  logic eng_issue;
  logic eng_idle;
  logic eng_done;

  // register port inputs
  // The port is sampled into flops before any decode, because its input
  // budget leaves too little of the cycle for the read multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_req <= 1'b0;
    end else begin
      request_req <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // synchronizers
  // The channel's state is watched through sys_rst_n, which lasts at least 32
  // sys_clk cycles, so the first access after it sees the real state.
  adare_sync u_activity_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ch_activity),
    .q(activity_sync)
  );

  adare_sync u_ch_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ch_rst_n),
    .q(ch_rst_sync_n)
  );

  adare_sync #(
    .WIDTH(2)
  ) u_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({run_busy, capture_busy}),
    .q({run_busy_sync, capture_busy_sync})
  );

  adare_sync #(
    .WIDTH(6)
  ) u_event_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(event_toggle),
    .q(event_sync)
  );

  assign ch_in_reset = !ch_rst_sync_n;

  // ch_clk activity detector
  // It takes no reset and runs through sys_rst_n: from any start it shows the
  // channel's state within 19 cycles, so a request waiting at the end of a
  // reset is refused only if the channel is in fact absent.
  // A channel found absent at the end of sys_rst_n counts as lost then,
  // since the reset has cleared the interrupt that the loss set.
  assign activity = activity_sync ^ activity_last;
  assign idle_lost = ch_active && !activity && idle_count == 4'd15;
  assign ch_lost = !ch_in_reset && (idle_lost || (reset_ending && !ch_active));

  always_ff @(posedge clk) begin
    reset_ending <= !rst_n;
  end

  always_ff @(posedge clk) begin
    activity_last <= activity_sync;
    if (ch_in_reset) begin
      idle_count <= 4'd15;
      ch_active <= 1'b0;
    end else if (activity) begin
      idle_count <= '0;
      ch_active <= 1'b1;
    end else if (idle_count != 4'd15) begin
      idle_count <= idle_count + 4'd1;
    end else begin
      ch_active <= 1'b0;
    end
  end

  // engine busy
  // An accepted ARM, CLEAR or START counts as busy until the synchronized
  // busy has been seen, so that a select write right after it cannot pass.
  assign engine_start = eng_done && !eng_err && eng_we && ((eng_addr == ADDR_CAP_CTRL && (eng_wdata[0] || eng_wdata[2])) || (eng_addr == ADDR_PASS_CTRL && eng_wdata[0]));
  assign engine_busy = capture_busy_sync || run_busy_sync || start_hold != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= '0;
    end else if (engine_start) begin
      start_hold <= '1;
    end else if (capture_busy_sync || run_busy_sync) begin
      start_hold <= '0;
    end else if (start_hold != '0) begin
      start_hold <= start_hold - 4'd1;
    end
  end

  // interrupts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_last <= '0;
    end else begin
      event_last <= event_sync;
    end
  end

  // no reset, so that it follows the mux through sys_rst_n and a switch ending after the reset counts once
  always_ff @(posedge clk) begin
    on_ch_last <= mux_on_ch;
  end

  assign irq_set = {mux_on_ch ^ on_ch_last, ch_lost, event_sync ^ event_last};

  always_comb begin
    irq_clear = '0;
    if (accept && local_access && request_we && request_addr == ADDR_IRQ_STATUS) begin
      irq_clear = request_wdata[IRQ_BITS-1:0];
    end
  end

  assign irq_enable_write = accept && local_access && request_we && request_addr == ADDR_IRQ_ENABLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      reg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (irq_enable_write) begin
        irq_enable <= request_wdata[IRQ_BITS-1:0];
      end
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  // clock control
  assign select_change = request_wdata[0] != eng_sel;

  always_comb begin
    if (request_wdata[1]) begin
      clock_write_ok = !ch_active;
    end else begin
      clock_write_ok = !(select_change && engine_busy) && !(request_wdata[0] && (force_sys || !ch_active));
    end
  end

  assign clock_write = accept && local_access && request_we && request_addr == ADDR_CLOCK_CTRL && clock_write_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_sel <= 1'b0;
      force_sys <= 1'b0;
    end else if (clock_write) begin
      eng_sel <= request_wdata[0] && !request_wdata[1];
      force_sys <= request_wdata[1];
    end
  end

  // revision bits from kept tie cells
  adare_revision_tie #(
    .VALUE(ID_VALUE[15:0])
  ) u_revision (
    .value(revision)
  );

  // local registers
  assign local_access = request_addr[11:8] == 4'h0;
  assign channel_access = request_addr[11:8] == 4'h1;

  always_comb begin
    local_rdata = '0;
    local_err = 1'b0;
    case (request_addr)
      ADDR_ID: begin
        local_rdata = {ID_VALUE[31:16], revision};
        local_err = request_we;
      end
      ADDR_CLOCK_CTRL: begin
        local_rdata = {30'd0, force_sys, eng_sel};
        local_err = request_we && !clock_write_ok;
      end
      ADDR_STATUS: begin
        local_rdata = {27'd0, run_busy_sync, capture_busy_sync, ch_in_reset, ch_active, mux_on_ch};
        local_err = request_we;
      end
      ADDR_IRQ_STATUS: begin
        local_rdata = {24'd0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        local_rdata = {24'd0, irq_enable};
      end
      default: begin
        local_err = 1'b1;
      end
    endcase
  end

  // bridge requests
  // A refusal for an absent clock leaves the transfer running to keep the
  // handshake whole. A channel reset drops it.
  assign ch_refuse = ch_in_reset || !ch_active;
  assign eng_refuse = mux_uses_ch && !ch_active;
  assign ch_issue = pending_ch && !issued && !ch_refuse && ch_idle;
  assign eng_issue = pending_eng && !issued && !eng_refuse && eng_idle && mux_settled;

  adare_bridge_requester u_ch_requester (
    .clk(clk),
    .rst_n(rst_n),
    .issue(ch_issue),
    .drop(ch_in_reset),
    .issue_we(request_we),
    .issue_addr(request_addr),
    .issue_wdata(request_wdata),
    .idle(ch_idle),
    .done(ch_done),
    .req(ch_req),
    .we(ch_we),
    .addr(ch_addr),
    .wdata(ch_wdata),
    .ack(ch_ack)
  );

  adare_bridge_requester u_eng_requester (
    .clk(clk),
    .rst_n(rst_n),
    .issue(eng_issue),
    .drop(1'b0),
    .issue_we(request_we),
    .issue_addr(request_addr),
    .issue_wdata(request_wdata),
    .idle(eng_idle),
    .done(eng_done),
    .req(eng_req),
    .we(eng_we),
    .addr(eng_addr),
    .wdata(eng_wdata),
    .ack(eng_ack)
  );

  // register port
  assign accept = request_req && !reg_ack && !pending_ch && !pending_eng;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      pending_ch <= 1'b0;
      pending_eng <= 1'b0;
      issued <= 1'b0;
    end else if (reg_ack) begin
      if (!request_req) begin
        reg_ack <= 1'b0;
        reg_err <= 1'b0;
        reg_rdata <= '0;
      end
    end else if (pending_ch) begin
      if (issued && ch_done) begin
        reg_ack <= 1'b1;
        reg_err <= ch_err;
        reg_rdata <= (request_we || ch_err) ? '0 : ch_rdata;
        pending_ch <= 1'b0;
        issued <= 1'b0;
      end else if (ch_refuse) begin
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
        pending_ch <= 1'b0;
        issued <= 1'b0;
      end else if (ch_issue) begin
        issued <= 1'b1;
      end
    end else if (pending_eng) begin
      if (issued && eng_done) begin
        reg_ack <= 1'b1;
        reg_err <= eng_err;
        reg_rdata <= (request_we || eng_err) ? '0 : eng_rdata;
        pending_eng <= 1'b0;
        issued <= 1'b0;
      end else if (eng_refuse) begin
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
        pending_eng <= 1'b0;
        issued <= 1'b0;
      end else if (eng_issue) begin
        issued <= 1'b1;
      end
    end else if (request_req) begin
      if (local_access) begin
        reg_ack <= 1'b1;
        reg_err <= local_err;
        reg_rdata <= (request_we || local_err) ? '0 : local_rdata;
      end else if (channel_access) begin
        pending_ch <= 1'b1;
      end else begin
        pending_eng <= 1'b1;
      end
    end
  end

endmodule
