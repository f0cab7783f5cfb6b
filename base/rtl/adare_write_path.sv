module adare_write_path
  import adare_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic async_rst_n,

  input  logic [WRITE_BITS-1:0] nrz_data,
  input  logic nrz_gate,

  input  logic bus_req,
  input  logic bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic wp_ack,
  output logic wp_err,
  output logic [31:0] wp_rdata,

  output logic [WRITE_BITS-1:0] wr_trans,
  output logic [WRITE_BITS*CODE_BITS-1:0] wr_code,
  output logic wr_gate
);

  localparam logic [7:0] PATTERN_START = PATTERN[7:0];

  logic source;
  logic enable;
  logic [CODE_BITS-1:0] precomp [16];

  logic access;
  logic ctrl_hit;
  logic precomp_hit;

  logic [WRITE_BITS-1:0] nrz_in;
  logic gate_in;
  logic running;

  logic restart;
  logic [7:0] window;
  logic [7:0] window_next;
  logic [7:0] pattern;
  logic [WRITE_BITS-1:0] bits;
  logic gate_bits;
  logic [WRITE_BITS-1:0] history;

  logic [2*WRITE_BITS-1:0] sequence_bits;
  logic [WRITE_BITS-1:0] trans;
  logic [WRITE_BITS*CODE_BITS-1:0] code;
  logic [WRITE_BITS-1:0] trans_lookup;
  logic [WRITE_BITS*CODE_BITS-1:0] code_lookup;
  logic gate_lookup;

  logic [WRITE_BITS-1:0] trans_out;
  logic [WRITE_BITS*CODE_BITS-1:0] code_out;
  logic gate_out;

  // register access
  assign access = bus_req && !wp_ack;
  assign ctrl_hit = bus_addr == ADDR_WR_CTRL;
  assign precomp_hit = bus_addr[11:4] == ADDR_PRECOMP[11:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp_ack <= 1'b0;
      wp_err <= 1'b0;
      wp_rdata <= '0;
    end else begin
      wp_ack <= access;
      wp_err <= access && !ctrl_hit && !precomp_hit;
      if (access && !bus_we && ctrl_hit) begin
        wp_rdata <= {30'd0, enable, source};
      end else if (access && !bus_we && precomp_hit) begin
        wp_rdata <= {26'd0, precomp[bus_addr[3:0]]};
      end else begin
        wp_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= 1'b0;
      enable <= 1'b0;
    end else if (access && bus_we && ctrl_hit) begin
      source <= bus_wdata[0];
      enable <= bus_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        precomp[index] <= '0;
      end
    end else if (access && bus_we && precomp_hit) begin
      precomp[bus_addr[3:0]] <= bus_wdata[CODE_BITS-1:0];
    end
  end

  // input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nrz_in <= '0;
      gate_in <= 1'b0;
      running <= 1'b0;
    end else begin
      nrz_in <= nrz_data;
      gate_in <= nrz_gate;
      running <= 1'b1;
    end
  end

  // stage 1: sequence and source
  // gate_bits still holds the previous cycle's gate here, which is what the
  // restart compares against. The first edge after a reset finds only reset
  // values in the input flops, so it loads position 0 and an empty history.
  assign restart = gate_in && !gate_bits;
  assign window = restart ? PATTERN_START : pattern;

  // four steps of b[k+8] = b[k] ^ b[k+2] ^ b[k+3] ^ b[k+4]
  assign window_next[3:0] = window[7:4];
  assign window_next[4] = window[0] ^ window[2] ^ window[3] ^ window[4];
  assign window_next[5] = window[1] ^ window[3] ^ window[4] ^ window[5];
  assign window_next[6] = window[2] ^ window[4] ^ window[5] ^ window[6];
  assign window_next[7] = window[3] ^ window[5] ^ window[6] ^ window[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern <= PATTERN_START;
      bits <= '0;
      gate_bits <= 1'b0;
      history <= '0;
    end else begin
      pattern <= running ? window_next : PATTERN_START;
      bits <= (source || !running) ? nrz_in : window[WRITE_BITS-1:0];
      gate_bits <= gate_in;
      history <= bits;
    end
  end

  // stage 2: transitions and table
  assign sequence_bits = {bits, history};

  always_comb begin
    for (int bit_index = 0; bit_index < WRITE_BITS; bit_index++) begin
      trans[bit_index] = sequence_bits[bit_index + 4] ^ sequence_bits[bit_index + 3];
      code[bit_index*CODE_BITS +: CODE_BITS] = precomp[sequence_bits[bit_index +: 4]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trans_lookup <= '0;
      code_lookup <= '0;
      gate_lookup <= 1'b0;
    end else begin
      trans_lookup <= trans;
      code_lookup <= code;
      gate_lookup <= gate_bits && enable;
    end
  end

  // stage 3: gating into the output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trans_out <= '0;
      code_out <= '0;
      gate_out <= 1'b0;
    end else begin
      trans_out <= gate_lookup ? trans_lookup : '0;
      gate_out <= gate_lookup;
      for (int bit_index = 0; bit_index < WRITE_BITS; bit_index++) begin
        code_out[bit_index*CODE_BITS +: CODE_BITS] <= (gate_lookup && trans_lookup[bit_index]) ? code_lookup[bit_index*CODE_BITS +: CODE_BITS] : '0;
      end
    end
  end

  // forced low at once by the channel reset, with or without ch_clk
  assign wr_gate = gate_out && async_rst_n;
  assign wr_trans = trans_out & {WRITE_BITS{async_rst_n}};
  assign wr_code = code_out;

endmodule
