module adare_res_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // the clock runs only in cycles with an access
  adare_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .wd_in(write_data),
    .addr_in(address),
    .we_in(write_enable),
    .ce_in(enable),
    .clk(macro_clk)
  );

endmodule
