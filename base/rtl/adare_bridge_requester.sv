module adare_bridge_requester (
  input  logic clk,
  input  logic rst_n,

  input  logic issue,
  input  logic drop,
  input  logic issue_we,
  input  logic [11:0] issue_addr,
  input  logic [31:0] issue_wdata,
  output logic idle,
  output logic done,

  output logic req,
  output logic we,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic ack
);

  logic ack_sync;

  // acknowledge, reset high
  // After a reset no request starts before the target's acknowledge has been
  // seen low.
  adare_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (issue) begin
      req <= 1'b1;
    end else if (ack_sync || drop) begin
      req <= 1'b0;
    end
  end

  // held for the target while req is high
  // No reset: a reset of this side must not change them while the target
  // may still be taking them.
  always_ff @(posedge clk) begin
    if (issue) begin
      we <= issue_we;
      addr <= issue_addr;
      wdata <= issue_wdata;
    end
  end

  assign idle = !req && !ack_sync;
  assign done = req && ack_sync;

endmodule
