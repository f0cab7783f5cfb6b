module adare_bridge_events #(
  parameter int EVENTS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [EVENTS-1:0] event_toggle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_pulse;
    end
  end

endmodule
