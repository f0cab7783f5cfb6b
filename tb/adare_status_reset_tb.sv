`timescale 1ns/1ps

module adare_status_reset_tb;

  import adare_pkg::*;

  localparam int LOOPS = 24;
  localparam int CH_HALF_MIN_PS = 465;
  localparam int CH_HALF_MAX_PS = 4000;
  localparam int SYS_RESET_MIN = 32;
  localparam int SYS_RESET_MAX = 60;
  localparam int LOCAL_LIMIT = 4;
  localparam int CHANNEL_SLOW_CYCLES = 16;
  localparam int REFUSAL_LIMIT = 24;
  localparam int RELEASE_LIMIT = 4;
  localparam int SETTLE_LIMIT = 400;
  localparam int HANG_LIMIT = 2000;
  localparam int IRQ_CH_CLK_LOST = 6;

  localparam logic [31:0] STATUS_ABSENT = 32'h00;
  localparam logic [31:0] STATUS_PRESENT = 32'h02;
  localparam logic [31:0] STATUS_IN_RESET = 32'h04;

  // clocks and ports
  real sys_period = 0.941;
  real sys_high = 0.470;
  real skew = 0.28;
  real ch_half = 0.588;
  bit ch_running = 1'b1;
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
    .adc_sample(24'h0),
    .adc_phase(4'h0),
    .adc_valid(1'b0),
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
  string scene = "power-on reset";
  int errors = 0;
  real ch_period = 1.176;
  int reset_length = 0;
  int ack_cycles = 0;
  bit port_armed = 1'b0;
  int reset_edges = 0;

  // clock generators
  initial begin
    wait (clocks_on);
    forever begin
      #(sys_period - sys_high) sys_clk = 1'b1;
      #(sys_high) sys_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(ch_half);
      ch_clk = ch_running ? !ch_clk : ch_level;
    end
  end

  function automatic void flag(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL status reset: loop %0d, %s: %s", loop, scene, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS status reset: seed %0d, %0d loops of each case", seed, LOOPS);
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // register port monitor
  always @(posedge sys_clk) begin
    reset_edges <= sys_rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge sys_clk) begin
    if (port_armed) begin
      if (reset_edges > 0 && (reg_ack !== 1'b0 || reg_err !== 1'b0)) begin
        flag($sformatf("reg_ack %b reg_err %b in sys_rst_n", reg_ack, reg_err));
      end
      if (reg_ack !== 1'b1 && (reg_err !== 1'b0 || reg_rdata !== 32'h0)) begin
        flag($sformatf("reg_err %b reg_rdata %08h while reg_ack is low", reg_err, reg_rdata));
      end
      // IRQ_ENABLE is never written, so the line must stay low
      if (reg_irq !== 1'b0) begin
        flag($sformatf("reg_irq %b with IRQ_ENABLE at 0", reg_irq));
      end
    end
  end

  // timing helpers
  task automatic ch_pick_period();
    int half_ps;
    half_ps = $urandom_range(CH_HALF_MIN_PS, CH_HALF_MAX_PS);
    ch_half = half_ps / 1000.0;
    ch_period = 2.0 * ch_half;
  endtask

  task automatic sys_step();
    @(posedge sys_clk);
    #(skew);
  endtask

  // random point inside a sys_clk cycle
  task automatic sys_mid_cycle();
    #(sys_period * $urandom_range(200, 800) / 1000.0);
  endtask

  // register accesses
  task automatic drive_request(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  // counts sys_clk edges from the current instant
  task automatic await_ack(input int limit, input string what, output logic [31:0] rdata, output bit err);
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

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input int limit,
                        input string what, output logic [31:0] rdata, output bit err);
    repeat ($urandom_range(1, 3)) sys_step();
    drive_request(we, addr, we ? wdata : $urandom);
    await_ack(limit, what, rdata, err);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    bit err;
    access(1'b0, addr, 32'h0, LOCAL_LIMIT, what, data, err);
    if (err || (data & mask) !== (expected & mask)) begin
      flag($sformatf("%s gave %08h err %0b, expected %08h under mask %08h", what, data, err, expected, mask));
    end
  endtask

  task automatic refused(input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit err;
    access(1'b0, addr, 32'h0, REFUSAL_LIMIT, what, data, err);
    if (err !== 1'b1) begin
      flag($sformatf("%s accepted with %08h, expected reg_err", what, data));
    end
  endtask

  task automatic await_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit err;
    for (int n = 0; n < SETTLE_LIMIT; n++) begin
      access(1'b0, ADDR_STATUS, 32'h0, LOCAL_LIMIT, "STATUS poll", data, err);
      if (!err && data == expected) begin
        return;
      end
    end
    flag($sformatf("STATUS never read %08h %s, last %08h err %0b", expected, what, data, err));
    finish_run();
  endtask

  // sys_rst_n for a random length, with a request raised inside it and held
  // across the release. The limit counts sys_clk edges from the release.
  // The release passes a two-stage synchronizer, so a held local read is
  // taken on the third edge and acknowledged on the fourth.
  task automatic reset_with_request(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                    input int limit, input string what, output logic [31:0] rdata, output bit err);
    int raise_edge;
    reset_length = $urandom_range(SYS_RESET_MIN, SYS_RESET_MAX);
    raise_edge = $urandom_range(1, reset_length - 1);
    @(posedge sys_clk);
    sys_mid_cycle();
    sys_rst_n = 1'b0;
    for (int edges = 1; edges <= reset_length; edges++) begin
      @(posedge sys_clk);
      if (edges == raise_edge) begin
        #(skew);
        drive_request(we, addr, we ? wdata : $urandom);
      end
    end
    sys_mid_cycle();
    sys_rst_n = 1'b1;
    await_ack(limit, what, rdata, err);
  endtask

  // channel access limit
  function automatic int channel_limit();
    real slower;
    slower = ch_period > sys_period ? ch_period : sys_period;
    return LOCAL_LIMIT + int'($ceil(CHANNEL_SLOW_CYCLES * slower / sys_period));
  endfunction

  // channel held in reset
  task automatic channel_in_reset();
    logic [31:0] data;
    bit err;
    int ch_cycles;
    scene = "channel in reset";
    ch_pick_period();
    repeat (4) @(posedge ch_clk);
    sys_mid_cycle();
    ch_rst_n = 1'b0;
    ch_cycles = $urandom_range(16, 24);
    repeat (ch_cycles) @(posedge ch_clk);
    reset_with_request(1'b0, ADDR_STATUS, 32'h0, LOCAL_LIMIT, "STATUS read held across sys_rst_n", data, err);
    if (err || data !== STATUS_IN_RESET) begin
      flag($sformatf("STATUS read held across sys_rst_n gave %08h err %0b, expected %08h", data, err, STATUS_IN_RESET));
    end
    $display("loop %0d %s: ch_clk %0.3f ns, sys_rst_n %0d cycles after %0d ch_clk cycles, STATUS %08h after %0d cycles",
             loop, scene, ch_period, reset_length, ch_cycles, data, ack_cycles);
    for (int n = 0; n < 3; n++) begin
      read_expect(ADDR_STATUS, STATUS_IN_RESET, 32'hFFFF_FFFF, "STATUS read after sys_rst_n");
    end
    refused(ADDR_WR_CTRL, "WR_CTRL read with the channel in reset");

    // The release is kept off the ch_clk edge, where the channel's reset
    // synchronizer would race it.
    @(negedge ch_clk);
    ch_rst_n = 1'b1;
    await_status(STATUS_PRESENT, "after ch_rst_n");
  endtask

  // channel running
  task automatic channel_running();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] addr;
    string kind;
    bit we;
    bit err;
    scene = "channel running";
    ch_pick_period();
    await_status(STATUS_PRESENT, "at a new ch_clk period");
    reset_with_request(1'b0, ADDR_STATUS, 32'h0, LOCAL_LIMIT, "STATUS read held across sys_rst_n", data, err);
    if (err || data !== STATUS_PRESENT) begin
      flag($sformatf("STATUS read held across sys_rst_n gave %08h err %0b, expected %08h", data, err, STATUS_PRESENT));
    end
    $display("loop %0d %s: ch_clk %0.3f ns, sys_rst_n %0d cycles, STATUS %08h after %0d cycles",
             loop, scene, ch_period, reset_length, data, ack_cycles);
    read_expect(ADDR_STATUS, STATUS_PRESENT, 32'hFFFF_FFFF, "STATUS read after sys_rst_n");

    // channel access held across the release
    addr = ADDR_PRECOMP + 12'($urandom_range(0, 15));
    value = 32'($urandom_range(0, 63));
    access(1'b1, addr, value, channel_limit(), "PRECOMP write", data, err);
    if (err) begin
      flag("PRECOMP write refused with ch_clk running");
    end
    we = 1'($urandom);
    kind = "read";
    if (we) begin
      kind = "write";
      value = 32'($urandom_range(0, 63));
    end
    reset_with_request(we, addr, value, channel_limit(), "PRECOMP access held across sys_rst_n", data, err);
    if (err) begin
      flag($sformatf("PRECOMP %s held across sys_rst_n refused with ch_clk running", kind));
    end else if (!we && data !== value) begin
      flag($sformatf("PRECOMP read held across sys_rst_n gave %08h, expected %08h", data, value));
    end
    $display("loop %0d %s: ch_clk %0.3f ns, sys_rst_n %0d cycles, PRECOMP %s err %0b after %0d cycles",
             loop, scene, ch_period, reset_length, kind, err, ack_cycles);
    if (we) begin
      access(1'b0, addr, 32'h0, channel_limit(), "PRECOMP read back", data, err);
      if (err || data !== value) begin
        flag($sformatf("PRECOMP written across sys_rst_n reads back %08h err %0b, expected %08h", data, err, value));
      end
    end
  endtask

  // ch_clk stopped
  task automatic channel_stopped();
    logic [31:0] data;
    bit err;
    scene = "channel stopped";
    ch_level = 1'($urandom);
    ch_running = 1'b0;
    repeat ($urandom_range(0, 16)) @(posedge sys_clk);
    reset_with_request(1'b0, ADDR_STATUS, 32'h0, LOCAL_LIMIT, "STATUS read held across sys_rst_n", data, err);
    if (err || data !== STATUS_ABSENT) begin
      flag($sformatf("STATUS read held across sys_rst_n gave %08h err %0b, expected %08h", data, err, STATUS_ABSENT));
    end
    $display("loop %0d %s: ch_clk stopped %0d, sys_rst_n %0d cycles, STATUS %08h after %0d cycles",
             loop, scene, ch_level, reset_length, data, ack_cycles);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CH_CLK_LOST, 32'h1 << IRQ_CH_CLK_LOST, "IRQ_STATUS read after sys_rst_n");
    refused(ADDR_WR_CTRL, "WR_CTRL read with ch_clk stopped");
    ch_pick_period();
    ch_running = 1'b1;
    await_status(STATUS_PRESENT, "after ch_clk started again");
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
    ch_pick_period();
    $display("status reset: seed %0d, sys_clk %0.3f ns, %0d loops", seed, sys_period, LOOPS);
    clocks_on = 1'b1;
    fork
      begin
        #(LOOPS * 5000.0 + 2000.0);
        flag("watchdog expired");
        finish_run();
      end
    join_none

    // power-on
    repeat (4) @(posedge sys_clk);
    port_armed = 1'b1;
    repeat (76) @(posedge sys_clk);
    repeat (20) @(posedge ch_clk);
    @(negedge ch_clk);
    ch_rst_n = 1'b1;
    repeat (8) @(posedge sys_clk);
    sys_mid_cycle();
    sys_rst_n = 1'b1;
    await_status(STATUS_PRESENT, "after power-on");

    for (loop = 0; loop < LOOPS; loop++) begin
      channel_in_reset();
      channel_running();
      channel_stopped();
    end
    finish_run();
  end

endmodule
