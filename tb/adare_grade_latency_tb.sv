`timescale 1ns/1ps

// The NRZ latency run of adare_latency_tb, with the ch_clk period taken from
// +ch_period_ps=N instead of 1176 ps, so that the write path is shown at the
// faster speed grade (941 ps and below). As there, bits launched after edge
// n-1 and sampled at edge n must leave from edge n+3, and only a lag of 3
// edges may match.
module adare_grade_latency_tb;

  localparam realtime SYS_HIGH = 470ps;
  localparam realtime SYS_LOW = 471ps;
  localparam realtime LAUNCH = 50ps;
  localparam int LATENCY = 3;
  localparam int MAX_LAG = 8;
  localparam int CYCLES = 400;
  localparam int ACCESS_LIMIT = 64;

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
  logic [3:0] nrz_data = '0;
  logic nrz_gate = 1'b0;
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

  // ch_clk period, an odd one split as sys_clk's is
  int period_ps = 0;
  realtime ch_high;
  realtime ch_low;

  initial begin
    if (!$value$plusargs("ch_period_ps=%d", period_ps) || period_ps < 200) begin
      $fatal(1, "FAIL latency: no ch_clk period, give +ch_period_ps=N");
    end
    ch_high = (period_ps / 2) * 1ps;
    ch_low = (period_ps - period_ps / 2) * 1ps;
  end

  always begin
    #SYS_LOW sys_clk = 1'b1;
    #SYS_HIGH sys_clk = 1'b0;
  end

  initial begin
    #1ps;
    forever begin
      #(ch_low) ch_clk = 1'b1;
      #(ch_high) ch_clk = 1'b0;
    end
  end

  // what the write path sampled at each edge, and what it showed after it
  bit recording = 1'b0;
  int edges = 0;
  logic [4:0] sampled [CYCLES + MAX_LAG];
  logic [28:0] shown [CYCLES + MAX_LAG];
  logic [5:0] precomp [16];

  always @(posedge ch_clk) begin
    if (recording && edges < CYCLES + MAX_LAG) begin
      sampled[edges] = {nrz_gate, nrz_data};
      edges++;
    end
    #LAUNCH;
    if (recording) begin
      nrz_data <= $urandom;
      nrz_gate <= ($urandom_range(7) == 0) ? !nrz_gate : nrz_gate;
    end
  end

  always @(negedge ch_clk) begin
    if (recording && edges > 0 && edges <= CYCLES + MAX_LAG) begin
      shown[edges - 1] = {wr_gate, wr_trans, wr_code};
    end
  end

  function automatic logic [28:0] expected(int edge_index);
    logic [7:0] bits;
    logic [3:0] trans;
    logic [23:0] code;
    bit gate;
    bits = {sampled[edge_index][3:0], sampled[edge_index - 1][3:0]};
    gate = sampled[edge_index][4];
    trans = '0;
    code = '0;
    for (int i = 0; i < 4; i++) begin
      trans[i] = gate && (bits[i + 4] ^ bits[i + 3]);
      if (trans[i]) begin
        code[6 * i +: 6] = precomp[{bits[i + 3], bits[i + 2], bits[i + 1], bits[i]}];
      end
    end
    return {gate, trans, code};
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    int cycles = 0;
    @(posedge sys_clk);
    #LAUNCH;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
      $fatal(1, "FAIL latency: write of %h to %h not accepted", data, addr);
    end
    @(posedge sys_clk);
    #LAUNCH;
    reg_req = 1'b0;
    do begin
      @(negedge sys_clk);
    end while (reg_ack !== 1'b0);
  endtask

  initial begin
    int matching [MAX_LAG + 1];
    int compared;
    automatic int found = 0;

    #1ps;
    sys_rst_n = 1'b0;
    ch_rst_n = 1'b0;
    repeat (40) @(posedge sys_clk);
    ch_rst_n = 1'b1;
    repeat (5) @(posedge sys_clk);
    sys_rst_n = 1'b1;
    repeat (20) @(posedge sys_clk);

    for (int index = 0; index < 16; index++) begin
      precomp[index] = 6'(index * 5 + 3);
      write(12'h110 + index, {26'd0, precomp[index]});
    end
    write(12'h100, 32'h3);
    repeat (8) @(posedge ch_clk);

    recording = 1'b1;
    wait (edges == CYCLES + MAX_LAG);
    @(negedge ch_clk);
    recording = 1'b0;

    compared = CYCLES - 2;
    for (int lag = 1; lag <= MAX_LAG; lag++) begin
      matching[lag] = 0;
      for (int n = 2; n < CYCLES; n++) begin
        if (shown[n + lag] === expected(n)) begin
          matching[lag]++;
        end
      end
      $display("lag %0d edges: %0d of %0d cycles match", lag, matching[lag], compared);
      if (matching[lag] == compared) begin
        found = lag;
      end
    end
    if (found == LATENCY && matching[LATENCY] == compared) begin
      $display("PASS latency: write symbols from edge n+%0d in every one of %0d cycles, four ch_clk cycles after launch, ch_clk %0d ps",
               LATENCY, compared, period_ps);
    end else if (found > 0) begin
      $error("FAIL latency: write symbols from edge n+%0d, not n+%0d, ch_clk %0d ps", found, LATENCY, period_ps);
    end else begin
      $error("FAIL latency: no lag from 1 to %0d edges gives the write symbols in every cycle, ch_clk %0d ps",
             MAX_LAG, period_ps);
    end
    $finish;
  end

endmodule
