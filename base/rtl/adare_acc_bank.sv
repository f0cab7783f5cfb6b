module adare_acc_bank (
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        clear,
  input  logic        request_valid,
  input  logic [6:0]  request_address,
  input  logic [3:0]  request_fields,
  input  logic [23:0] request_samples,
  input  logic        external_read,
  input  logic [6:0]  external_address,
  output logic        ram_read_enable,
  output logic [6:0]  ram_read_address,
  input  logic [63:0] ram_read_data,
  output logic        ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [63:0] ram_write_mask,
  output logic [63:0] ram_write_data,
  output logic        overflow
);

  localparam int FIELDS = adare_pkg::SAMPLES_PER_CYCLE;
  localparam int FIELD_BITS = adare_pkg::FIELD_BITS;
  localparam int SAMPLE_BITS = adare_pkg::SAMPLE_BITS;

  logic                                  write_valid;
  logic                                  write_forward;
  logic                                  write_fetch;
  logic [6:0]                            write_address;
  logic [FIELDS-1:0]                     write_fields;
  logic [FIELDS*SAMPLE_BITS-1:0]         write_samples;
  logic [FIELDS*FIELD_BITS-1:0]          forward_word;
  logic [FIELDS*FIELD_BITS-1:0]          base_word;
  logic [FIELDS*FIELD_BITS-1:0]          merged_word;
  logic [FIELDS-1:0]                     field_overflow;
  logic [FIELDS-1:0]                     overflow_fields;
  logic                                  request_forward;
  logic                                  request_fetch;

  // a request for the word that the write stage holds takes the merged word from the forwarding
  // register, and its macro read is suppressed; a clear request uses neither source, so the word
  // written is zero
  assign request_forward = request_valid & write_valid & (request_address == write_address);
  assign request_fetch = request_valid & ~request_forward & ~clear;

  assign ram_read_enable = request_fetch | external_read;
  assign ram_read_address = external_read ? external_address : request_address;

  // write stage
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      write_valid <= 1'b0;
      write_forward <= 1'b0;
      write_fetch <= 1'b0;
    end else begin
      write_valid <= request_valid;
      write_forward <= request_forward & ~clear;
      write_fetch <= request_fetch;
    end
  end

  always_ff @(posedge eng_clk) begin
    write_address <= request_address;
    write_fields <= request_fields;
    write_samples <= request_samples;
  end

  // select and add, the path from the macro output to its write pins
  assign base_word = ({FIELDS*FIELD_BITS{write_forward}} & forward_word) | ({FIELDS*FIELD_BITS{write_fetch}} & ram_read_data);

  // the sample is six bits wide, so the upper ten bits of each sum are the base, its increment or
  // its decrement; both are formed beside the low add and picked by its carry
  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      logic [FIELD_BITS-1:0] base;
      logic [SAMPLE_BITS-1:0] sample;
      logic [SAMPLE_BITS:0] low_sum;
      logic [FIELD_BITS-SAMPLE_BITS-1:0] high_base;
      logic [FIELD_BITS-SAMPLE_BITS-1:0] high_step;
      logic [FIELD_BITS-1:0] sum;
      base = base_word[FIELD_BITS*i +: FIELD_BITS];
      sample = write_samples[SAMPLE_BITS*i +: SAMPLE_BITS];
      low_sum = {1'b0, base[SAMPLE_BITS-1:0]} + {1'b0, sample};
      high_base = base[FIELD_BITS-1:SAMPLE_BITS];
      high_step = sample[SAMPLE_BITS-1] ? high_base - 1'b1 : high_base + 1'b1;
      sum[SAMPLE_BITS-1:0] = low_sum[SAMPLE_BITS-1:0];
      sum[FIELD_BITS-1:SAMPLE_BITS] = (low_sum[SAMPLE_BITS] ^ sample[SAMPLE_BITS-1]) ? high_step : high_base;
      merged_word[FIELD_BITS*i +: FIELD_BITS] = sum;
      field_overflow[i] = (base[FIELD_BITS-1] == sample[SAMPLE_BITS-1]) & (sum[FIELD_BITS-1] != base[FIELD_BITS-1]);
    end
  end

  assign ram_write_enable = write_valid;
  assign ram_write_address = write_address;
  assign ram_write_data = merged_word;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      ram_write_mask[FIELD_BITS*i +: FIELD_BITS] = {FIELD_BITS{write_fields[i]}};
    end
  end

  always_ff @(posedge eng_clk) begin
    forward_word <= merged_word;
  end

  // overflow flags are registered per field and combined after the register, to keep the
  // reduction off the path from the macro output
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      overflow_fields <= '0;
    end else begin
      overflow_fields <= field_overflow & {FIELDS{write_valid}};
    end
  end

  assign overflow = |overflow_fields;

endmodule
