module adare_clock_mux (
  input  logic sys_clk,
  input  logic ch_clk,
  input  logic sys_rst_n,
  input  logic select,
  input  logic force_sys,
  output logic clk_out,
  output logic ch_on,
  output logic on_ch,
  output logic uses_ch,
  output logic settled
);

  logic [4:0] force_count;
  logic force_clear;
  logic force_active;
  logic ch_select;
  logic ch_request;
  logic sys_enable;
  logic ch_clear_n;

  logic ch_request_sync;
  logic ch_enable;
  logic gate_armed;
  logic gate_open;

  logic sys_gated;
  logic ch_gated;
  logic sys_stage_n;
  logic ch_stage_n;

  // forced clear of the ch_clk side
  // The clear waits 32 sys_clk cycles, so that a ch_clk that still runs (a
  // channel in reset counts as absent) is first stopped by the handshake and
  // the clear gate never cuts a pulse. Once started the count runs out even
  // if the force bit falls again.
  always_ff @(posedge sys_clk) begin
    if (!sys_rst_n) begin
      force_count <= '0;
      force_clear <= 1'b0;
    end else if (force_clear) begin
      force_clear <= force_sys;
    end else if (force_sys || force_count != '0) begin
      force_count <= force_count + 5'd1;
      force_clear <= &force_count;
    end
  end

  assign force_active = force_sys || force_count != '0 || force_clear;
  assign ch_select = select && !force_active;

  // sys_clk side
  // The request to the ch_clk side is held until that side has answered, so
  // that no enable is left in flight in its synchronizer when it falls.
  always_ff @(posedge sys_clk) begin
    if (!sys_rst_n) begin
      ch_request <= 1'b0;
    end else if (force_clear) begin
      ch_request <= 1'b0;
    end else if (ch_request) begin
      ch_request <= ch_select || !on_ch;
    end else begin
      ch_request <= ch_select;
    end
  end

  adare_sync u_on_sync (
    .clk(sys_clk),
    .rst_n(sys_rst_n),
    .d(ch_on),
    .q(on_ch)
  );

  assign sys_enable = !ch_select && !ch_request && !on_ch;
  assign uses_ch = ch_request || on_ch;
  assign settled = sys_enable || (ch_select && ch_request && on_ch);

  // ch_clk side, cleared by sys_rst_n and the forced clear only
  // Rising-edge stages: the gate's latch holds the enable through the high
  // phase, so a change after the rising edge cuts no pulse, and the last
  // stage has a whole cycle to settle before the latch takes it.
  assign ch_clear_n = sys_rst_n && !force_clear;

  always_ff @(posedge ch_clk or negedge ch_clear_n) begin
    if (!ch_clear_n) begin
      ch_request_sync <= 1'b0;
      ch_enable <= 1'b0;
      ch_on <= 1'b0;
    end else begin
      ch_request_sync <= ch_request;
      ch_enable <= ch_request_sync;
      ch_on <= ch_enable;
    end
  end

  // clear gate release
  // A ch_clk stopped high keeps the gate's latch shut on the old enable, so
  // after the clear the gate stays closed until two falling edges show that a
  // whole low phase has passed with the enable cleared.
  always_ff @(negedge ch_clk or negedge ch_clear_n) begin
    if (!ch_clear_n) begin
      gate_armed <= 1'b0;
      gate_open <= 1'b0;
    end else begin
      gate_armed <= 1'b1;
      gate_open <= gate_armed;
    end
  end

  // clock gates
  adare_clock_gate u_gate_sys (
    .clk(sys_clk),
    .enable(sys_enable),
    .test_enable(1'b0),
    .gated_clk(sys_gated)
  );

  adare_clock_gate u_gate_ch (
    .clk(ch_clk),
    .enable(ch_enable),
    .test_enable(1'b0),
    .gated_clk(ch_gated)
  );

  // combining gate, two inverting stages on each path
  NAND2x1_ASAP7_75t_R u_sys_stage (
    .A(sys_gated),
    .B(1'b1),
    .Y(sys_stage_n)
  );

  NAND2x1_ASAP7_75t_R u_clear_gate (
    .A(ch_gated),
    .B(gate_open),
    .Y(ch_stage_n)
  );

  NAND2x1_ASAP7_75t_R u_combine (
    .A(sys_stage_n),
    .B(ch_stage_n),
    .Y(clk_out)
  );

endmodule
