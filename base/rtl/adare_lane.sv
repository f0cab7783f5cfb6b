module adare_lane
  import adare_pkg::*;
(
  input  logic eng_clk,
  input  logic eng_rst_n,

  input  logic bc_valid,
  input  logic bc_start,
  input  logic bc_last,
  input  logic [SAMPLES_PER_CYCLE-1:0] bc_field_valid,
  input  logic [WORD_BITS-1:0] bc_data,

  input  logic cfg_valid,
  input  logic [4:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic [1:0] res_sel,
  output logic [SUM_BITS-1:0] res_data,
  output logic res_done,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam logic [PATTERN_LENGTH+7:0] PATTERN_WRAPPED = {PATTERN[7:0], PATTERN};

  logic reset_n;

  logic bc_valid_q;
  logic bc_start_q;
  logic bc_last_q;
  logic [SAMPLES_PER_CYCLE-1:0] bc_field_valid_q;
  logic [WORD_BITS-1:0] bc_data_q;
  logic cfg_valid_q;
  logic [4:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [1:0] res_sel_q;

  logic pass_active;
  logic word_accept;
  logic word_start;

  logic [WORD_BITS-1:0] samples;
  logic stage1_valid;
  logic stage1_first;
  logic stage1_last;
  logic stage2_valid;
  logic stage2_first;
  logic stage2_last;
  logic stage3_last;
  logic hold_load;

  logic [7:0] config_lag;
  logic [7:0] start_offset;
  logic [7:0] config_start;
  logic [3:0] config_write;

  logic [3:0][SUM_BITS-1:0] hold;
  logic [SUM_BITS-1:0] res_data_q;
  logic res_done_q;

  // input registers
  always_ff @(posedge eng_clk) begin
    reset_n <= eng_rst_n;
  end

  always_ff @(posedge eng_clk) begin
    bc_valid_q <= bc_valid;
    cfg_valid_q <= cfg_valid;
    res_sel_q <= res_sel;
  end

  always_ff @(posedge eng_clk) begin
    if (bc_valid) begin
      bc_start_q <= bc_start;
      bc_last_q <= bc_last;
      bc_field_valid_q <= bc_field_valid;
      bc_data_q <= bc_data;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (cfg_valid) begin
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // pass framing
  // Words are taken from a start word up to the last word. Words outside a
  // pass, or left over from a pass that a reset cut short, are dropped.
  assign word_start = bc_valid_q && bc_start_q;
  assign word_accept = bc_valid_q && (bc_start_q || pass_active);

  always_ff @(posedge eng_clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
    end else if (word_accept) begin
      pass_active <= !bc_last_q;
    end
  end

  // pipeline control
  always_ff @(posedge eng_clk) begin
    if (word_accept) begin
      samples <= bc_data_q;
    end
  end

  always_ff @(posedge eng_clk) begin
    stage1_valid <= word_accept;
    stage1_first <= word_start;
    stage2_valid <= stage1_valid;
    stage2_first <= stage1_first;
  end

  always_ff @(posedge eng_clk) begin
    if (!reset_n) begin
      stage1_last <= 1'b0;
      stage2_last <= 1'b0;
      stage3_last <= 1'b0;
      res_done_q <= 1'b0;
    end else begin
      stage1_last <= word_accept && bc_last_q;
      stage2_last <= stage1_last;
      stage3_last <= stage2_last;
      res_done_q <= stage3_last;
    end
  end

  assign hold_load = stage3_last && reset_n;

  // start window lookup
  // A LAG write stores pattern bits q to q+7, q = (-lag - 3) mod 255, which is
  // the generator window of word 0. One lookup serves every regressor.
  assign config_lag = cfg_wdata_q[15:8];

  always_comb begin
    if (config_lag <= 8'(PATTERN_LENGTH - 3)) begin
      start_offset = 8'(PATTERN_LENGTH - 3) - config_lag;
    end else begin
      start_offset = 8'(9'(2 * PATTERN_LENGTH - 3) - 9'(config_lag));
    end
  end

  assign config_start = PATTERN_WRAPPED[9'(start_offset) +: 8];

  // regressors
  for (genvar j = 0; j < 4; j++) begin : g_regressor
    if (j < REGRESSORS) begin : g_used
      assign config_write[j] = cfg_valid_q && cfg_addr_q[4:3] == 2'(j);

      adare_regressor u_regressor (
        .eng_clk(eng_clk),
        .reset_n(reset_n),
        .config_write(config_write[j]),
        .config_word(cfg_addr_q[2:0]),
        .config_data(cfg_wdata_q),
        .config_start(config_start),
        .word_accept(word_accept),
        .word_start(word_start),
        .field_valid(bc_field_valid_q),
        .product_enable(stage1_valid),
        .samples(samples),
        .sum_enable(stage2_valid),
        .sum_clear(stage2_first),
        .hold_load(hold_load),
        .hold(hold[j])
      );
    end else begin : g_unused
      assign config_write[j] = 1'b0;
      assign hold[j] = '0;
    end
  end

  // result read
  always_ff @(posedge eng_clk) begin
    res_data_q <= hold[res_sel_q];
  end

  assign res_data = res_data_q;
  assign res_done = res_done_q;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
