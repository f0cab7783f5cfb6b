module adare_acc_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // port clocks run only in cycles with an access
  adare_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  adare_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in(write_mask),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(write_clk),
    .rclk(read_clk)
  );

endmodule
