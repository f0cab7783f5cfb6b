`timescale 1ns/1ps

// Starts from an unknown state, in four states, and applies both resets
// with ch_clk running, stopped high, stopped low or not started
// (+ch_clock=running|high|low|none). With ch_clk stopped or absent the
// channel stays in reset, since its reset needs 16 running cycles, and
// ch_clk starts again before the channel reset ends.
module adare_reset_x_tb;

  localparam realtime SYS_HIGH = 470ps;
  localparam realtime SYS_LOW = 471ps;
  localparam realtime CH_HALF = 588ps;
  localparam int SYS_RESET_CYCLES = 40;
  localparam int ACCESS_LIMIT = 64;

  logic sys_clk = 1'b0;
  logic ch_clk = 1'b0;
  // Both resets start unknown and fall at 1 ps, so that the asynchronous
  // clears of the RTL see an edge even where no clock ever runs.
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
  logic [3:0] nrz_data = '0;
  logic nrz_gate = 1'b0;
  logic [23:0] adc_sample = '0;
  logic [3:0] adc_phase = '0;
  logic adc_valid = 1'b0;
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
    .nrz_data(nrz_data),
    .nrz_gate(nrz_gate),
    .adc_sample(adc_sample),
    .adc_phase(adc_phase),
    .adc_valid(adc_valid),
    .wr_trans(wr_trans),
    .wr_code(wr_code),
    .wr_gate(wr_gate),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  string ch_clock;
  bit ch_running = 1'b0;
  bit ch_level = 1'b0;

  // clocks
  always begin
    #SYS_LOW sys_clk = 1'b1;
    #SYS_HIGH sys_clk = 1'b0;
  end

  always begin
    #CH_HALF;
    ch_clk = ch_running ? !ch_clk : ch_level;
  end

  // checks
  // The register port is checked once the reset has reached its flops, four
  // cycles into sys_rst_n, and the write symbols from the first instant.
  // wr_code is checked once ch_clk has run in the channel reset, because a
  // channel that has never had a clock edge holds nothing yet.
  bit port_armed = 1'b0;
  bit code_armed = 1'b0;
  int samples = 0;
  int errors = 0;

  task automatic flag(string what);
    if (errors < 10) begin
      $display("FAIL at %0t: %s", $time, what);
    end
    errors++;
  endtask

  always @(negedge sys_clk) begin
    samples++;
    if (port_armed) begin
      if ($isunknown({reg_ack, reg_err, reg_irq, reg_rdata})) begin
        flag($sformatf("register port unknown: ack %b err %b irq %b rdata %h", reg_ack, reg_err, reg_irq, reg_rdata));
      end else if (!reg_ack && (reg_rdata != 0 || reg_err)) begin
        flag($sformatf("reg_rdata %h and reg_err %b while reg_ack is low", reg_rdata, reg_err));
      end
      if (!sys_rst_n && (reg_ack || reg_err || reg_irq)) begin
        flag("reg_ack, reg_err or reg_irq high in sys_rst_n");
      end
    end
    if ($isunknown({wr_gate, wr_trans})) begin
      flag($sformatf("write symbols unknown: wr_gate %b wr_trans %b", wr_gate, wr_trans));
    end else if (!ch_rst_n && (wr_gate || wr_trans != 0)) begin
      flag("wr_gate or wr_trans high in ch_rst_n");
    end else if (!wr_gate && wr_trans != 0) begin
      flag($sformatf("wr_trans %b while wr_gate is low", wr_trans));
    end
    if (code_armed && $isunknown(wr_code)) begin
      flag($sformatf("wr_code unknown: %h", wr_code));
    end else if (code_armed && !wr_gate && wr_code != 0) begin
      flag($sformatf("wr_code %h while wr_gate is low", wr_code));
    end
  end

  // traffic on every input once the core reset is over
  bit traffic = 1'b0;
  always @(posedge ch_clk or posedge sys_clk) begin
    if (traffic) begin
      #50ps;
      nrz_data <= $urandom;
      nrz_gate <= 1'b1;
      adc_sample <= $urandom;
      adc_phase <= $urandom;
      adc_valid <= $urandom_range(7) != 0;
    end
  end

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input string name);
    int cycles = 0;
    @(posedge sys_clk);
    #50ps;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      flag($sformatf("%s not acknowledged in %0d cycles", name, ACCESS_LIMIT));
    end else begin
      $display("%s: err %b rdata %h", name, reg_err, reg_rdata);
    end
    @(posedge sys_clk);
    #50ps;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
  endtask

  task automatic accesses(string when);
    access(1'b0, 12'h000, 32'h0, {when, " ID read"});
    access(1'b1, 12'h004, 32'hff, {when, " IRQ_ENABLE write"});
    access(1'b0, 12'h002, 32'h0, {when, " STATUS read"});
    access(1'b0, 12'h100, 32'h0, {when, " WR_CTRL read"});
    access(1'b0, 12'h204, 32'h0, {when, " CAP_STATUS read"});
    access(1'b0, 12'h003, 32'h0, {when, " IRQ_STATUS read"});
    repeat (20) @(posedge sys_clk);
  endtask

  initial begin
    if (!$value$plusargs("ch_clock=%s", ch_clock)) begin
      $fatal(1, "give +ch_clock=running, high, low or none");
    end
    if (!(ch_clock inside {"running", "high", "low", "none"})) begin
      $fatal(1, "unknown +ch_clock=%s", ch_clock);
    end
    ch_running = ch_clock != "none";
    #1ps;
    sys_rst_n = 1'b0;
    ch_rst_n = 1'b0;

    // both resets from an unknown state
    repeat (4) @(posedge sys_clk);
    port_armed = 1'b1;
    repeat (SYS_RESET_CYCLES - 4) @(posedge sys_clk);
    if (ch_running) begin
      code_armed = 1'b1;
    end
    if (ch_clock == "high" || ch_clock == "low") begin
      ch_level = ch_clock == "high";
      wait (ch_clk == ch_level);
      ch_running = 1'b0;
    end
    if (ch_clock == "running") begin
      ch_rst_n = 1'b1;
      repeat (5) @(posedge sys_clk);
    end
    sys_rst_n = 1'b1;
    traffic = 1'b1;
    accesses("after reset");

    // ch_clk comes back and the channel reset ends
    if (ch_clock != "running") begin
      ch_running = 1'b1;
      repeat (20) @(posedge ch_clk);
      code_armed = 1'b1;
      ch_rst_n = 1'b1;
      repeat (40) @(posedge sys_clk);
      accesses("after the channel reset");
    end

    if (errors == 0) begin
      $display("PASS reset X: ch_clk %s, %0d samples, no control output unknown", ch_clock, samples);
    end else begin
      $error("FAIL reset X: ch_clk %s, %0d unknown or wrong samples of %0d", ch_clock, errors, samples);
    end
    $finish;
  end

endmodule
