module adare_regressor
  import adare_pkg::*;
(
  input  logic eng_clk,
  input  logic reset_n,

  input  logic config_write,
  input  logic [2:0] config_word,
  input  logic [31:0] config_data,
  input  logic [7:0] config_start,

  input  logic word_accept,
  input  logic word_start,
  input  logic [SAMPLES_PER_CYCLE-1:0] field_valid,

  input  logic product_enable,
  input  logic [WORD_BITS-1:0] samples,

  input  logic sum_enable,
  input  logic sum_clear,
  input  logic hold_load,
  output logic [SUM_BITS-1:0] hold
);

  // generator window for lag 0, pattern bits 252 to 259
  localparam logic [7:0] LAG_ZERO_START = {PATTERN[4:0], PATTERN[PATTERN_LENGTH-1:PATTERN_LENGTH-3]};

  // low part of the accumulator, as wide as a sum of products
  localparam int LOW_BITS = PRODUCT_BITS + 2;

  logic mode;
  logic [7:0] start_state;
  logic [CLASSES-1:0][WEIGHT_BITS-1:0] weight_table;

  logic [7:0] pattern_state;
  logic [7:0] window;
  logic [7:0] window_next;

  logic [SAMPLES_PER_CYCLE-1:0][WEIGHT_BITS-1:0] weight_select;
  logic [SAMPLES_PER_CYCLE-1:0][WEIGHT_BITS-1:0] weight;
  logic [SAMPLES_PER_CYCLE-1:0][PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS+1:0] product_sum;
  logic [SUM_BITS-1:0] accumulator;
  logic [SUM_BITS-1:0] accumulator_base;
  logic signed [LOW_BITS+1:0] low_sum;
  logic signed [1:0] high_step;
  logic [SUM_BITS-LOW_BITS-1:0] high_sum;

  // configuration
  always_ff @(posedge eng_clk) begin
    if (!reset_n) begin
      mode <= 1'b0;
      start_state <= LAG_ZERO_START;
    end else if (config_write && config_word == 3'd0) begin
      mode <= config_data[0];
      start_state <= config_start;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!reset_n) begin
      weight_table <= '0;
    end else if (config_write && config_word[2]) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (config_word[1:0] == c[3:2]) begin
          weight_table[c] <= config_data[WEIGHT_BITS*c[1:0] +: WEIGHT_BITS];
        end
      end
    end
  end

  // pattern generator
  // The window holds pattern bits p to p+7 with p = 4w - lag - 3 for word w,
  // so field i takes its class from bits i to i+3.
  assign window = word_start ? start_state : pattern_state;

  assign window_next[3:0] = window[7:4];
  assign window_next[4] = window[0] ^ window[2] ^ window[3] ^ window[4];
  assign window_next[5] = window[1] ^ window[3] ^ window[4] ^ window[5];
  assign window_next[6] = window[2] ^ window[4] ^ window[5] ^ window[6];
  assign window_next[7] = window[3] ^ window[5] ^ window[6] ^ window[7];

  always_ff @(posedge eng_clk) begin
    if (word_accept) begin
      pattern_state <= window_next;
    end
  end

  // weight select
  always_comb begin
    for (int i = 0; i < SAMPLES_PER_CYCLE; i++) begin
      if (!field_valid[i]) begin
        weight_select[i] = '0;
      end else if (mode) begin
        weight_select[i] = weight_table[window[i +: 4]];
      end else if (window[i + 3]) begin
        weight_select[i] = WEIGHT_BITS'(1);
      end else begin
        weight_select[i] = '1;
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (word_accept) begin
      weight <= weight_select;
    end
  end

  // products
  always_ff @(posedge eng_clk) begin
    if (product_enable) begin
      for (int i = 0; i < SAMPLES_PER_CYCLE; i++) begin
        product[i] <= $signed(weight[i]) * $signed(samples[FIELD_BITS*i +: FIELD_BITS]);
      end
    end
  end

  // sum and accumulate
  always_comb begin
    product_sum = '0;
    for (int i = 0; i < SAMPLES_PER_CYCLE; i++) begin
      product_sum = product_sum + (PRODUCT_BITS+2)'($signed(product[i]));
    end
  end

  assign accumulator_base = sum_clear ? '0 : accumulator;

  // The high part of the sum moves only by the low part's carry or borrow,
  // so it is loaded only then and at the first word of a pass. Its bits copy
  // the sign of the running sum, which seldom changes.
  assign low_sum = $signed({2'b00, accumulator_base[LOW_BITS-1:0]}) + (LOW_BITS+2)'(product_sum);
  assign high_step = low_sum[LOW_BITS+1:LOW_BITS];
  assign high_sum = accumulator_base[SUM_BITS-1:LOW_BITS] + (SUM_BITS-LOW_BITS)'(high_step);

  always_ff @(posedge eng_clk) begin
    if (sum_enable) begin
      accumulator[LOW_BITS-1:0] <= low_sum[LOW_BITS-1:0];
      if (sum_clear || low_sum[LOW_BITS]) begin
        accumulator[SUM_BITS-1:LOW_BITS] <= high_sum;
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (hold_load) begin
      hold <= accumulator;
    end
  end

endmodule
