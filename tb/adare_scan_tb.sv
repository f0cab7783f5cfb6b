`timescale 1ns/1ps

// The chain table (chain, flops, inversion) comes from the layout's trace,
// as +chains=FILE. LANE_LEVEL selects the lane alone.
module adare_scan_tb;

`ifdef LANE_LEVEL
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 20;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 64;
  localparam time PERIOD = 10ns;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef LANE_LEVEL
  adare_lane dut (
    .eng_clk(scan_clk),
    .eng_rst_n(1'b1),
    .bc_valid(1'b0),
    .bc_start(1'b0),
    .bc_last(1'b0),
    .bc_field_valid(4'h0),
    .bc_data(64'h0),
    .cfg_valid(1'b0),
    .cfg_addr(5'h0),
    .cfg_wdata(32'h0),
    .res_sel(2'h0),
    .res_data(),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // The tester raises test_mode with both resets high and the functional
  // clocks held low.
  adare_wpc dut (
    .sys_clk(1'b0),
    .ch_clk(1'b0),
    .scan_clk(scan_clk),
    .sys_rst_n(1'b1),
    .ch_rst_n(1'b1),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][MAX_LENGTH + MARGIN];
  logic seen [CHAINS][MAX_LENGTH + MARGIN];
  int cycles;

  // chain table
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "chain table row %0d %0d %0d is out of range", chain, flops, parity);
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
    end
    $fclose(file);
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $fatal(1, "chain %0d is missing from the table", k);
      end
      cycles = (length[k] > cycles) ? length[k] : cycles;
    end
    cycles += MARGIN;
  end

  // stimulus, one 31-bit LFSR a chain from a seed of its own
  always #(PERIOD / 2) scan_clk = !scan_clk;

  initial begin
    int unsigned state [CHAINS];
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h1234_5677 + 32'h9e37_79b9 * (k + 1);
    end
    #1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = {state[k][29:0], state[k][30] ^ state[k][27]};
        stream[k][t] = state[k][0];
        scan_in[k] = state[k][0];
      end
    end
  end

  // response, sampled just before each rising edge
  initial begin
    #1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      #(PERIOD / 2 - 100ps);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
      end
    end
    report();
  end

  // Output t carries input t - delay, possibly inverted. Every delay up to
  // the window is tried, so a break, a shorter or longer chain and a wrong
  // inversion are each named.
  function automatic bit follows(int k, int delay, bit polarity);
    for (int t = delay; t < cycles; t++) begin
      if (seen[k][t] !== (stream[k][t - delay] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report();
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int found = -1;
      bit polarity = 1'b0;
      for (int delay = 1; delay < cycles - MARGIN / 2 && found < 0; delay++) begin
        for (int p = 0; p < 2; p++) begin
          if (found < 0 && follows(k, delay, p[0])) begin
            found = delay;
            polarity = p[0];
          end
        end
      end
      if (found == length[k] && polarity == inverted[k]) begin
        $display("ok   chain %0d: %0d flops, %s", k, found, polarity ? "inverting" : "not inverting");
      end else if (found < 0) begin
        $display("FAIL chain %0d: scan_out follows scan_in at no delay (trace: %0d flops)", k, length[k]);
        failures++;
      end else begin
        $display("FAIL chain %0d: %0d flops %s in simulation, trace %0d flops %s", k, found,
                 polarity ? "inverting" : "not inverting", length[k], inverted[k] ? "inverting" : "not inverting");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS scan shift: %0d chains flushed over %0d cycles", CHAINS, cycles);
    end else begin
      $error("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  endtask

endmodule
