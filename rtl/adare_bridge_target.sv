module adare_bridge_target (
  input  logic clk,
  input  logic rst_n,

  input  logic req,
  input  logic we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic ack,
  output logic err,
  output logic [31:0] rdata,

  output logic bus_req,
  output logic bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic bus_ack,
  input  logic bus_err,
  input  logic [31:0] bus_rdata
);

  logic req_sync;
  logic start;

  adare_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  assign start = req_sync && !bus_req && !ack;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (start) begin
        bus_req <= 1'b1;
      end else if (bus_ack) begin
        bus_req <= 1'b0;
      end
      // An access whose request fell while it ran, because the requester's
      // side was reset, ends without an acknowledge, so that its late answer
      // cannot complete the next request.
      if (bus_req && bus_ack && req_sync) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // access, taken from the requester's held registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else if (start) begin
      bus_we <= we;
      bus_addr <= addr;
      bus_wdata <= wdata;
    end
  end

  // answer, held for the requester while ack is high
  // No reset: a reset of this side must not change them while the requester
  // may still be taking them.
  always_ff @(posedge clk) begin
    if (bus_req && bus_ack) begin
      err <= bus_err;
      rdata <= bus_rdata;
    end
  end

endmodule
