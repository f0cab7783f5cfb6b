module adare_clock_mux (
  input  logic sys_clk,
  input  logic ch_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic sys_rst_n,
  input  logic select,
  input  logic force_sys,
  output logic clk_out,
  output logic ch_on,
  output logic on_ch,
  output logic leaving,
  output logic uses_ch,
  output logic settled
);

  localparam int CLEAR_DELAY = 32;
  localparam int ENABLE_CLEAR = 24;

  logic clear_request;
  logic [CLEAR_DELAY-1:0] clear_delay;
  logic enable_clear;
  logic enable_clear_n;
  logic ch_clear;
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
  logic functional;
  logic ch_pass;
  logic sys_stage_n;
  logic ch_stage_n;
  logic test_stage_n;

  // clear of the ch_clk side, by sys_rst_n or the force bit
  // A ch_clk that still runs is stopped by the handshake, since the request
  // falls at once. For one that has stopped, or that comes back during the
  // wait, the clear works in two steps. After 24 sys_clk cycles the side's
  // enable stages are cleared: the gate's latch takes the cleared enable only
  // while ch_clk is low, so a high phase under way ends on its own edge and no
  // later rising edge passes. After 32 cycles the clear gate closes, the last
  // stage is cleared and the sys_clk side may start; by then the only high
  // phase left on the ch_clk side is one that has lasted 8 sys_clk cycles,
  // longer than any running ch_clk's, so the clear gate ends only a clock
  // stopped high. A channel in reset counts as absent, and the memories keep
  // their contents through sys_rst_n. Once started the delay runs out even if
  // the request falls again. The delay fills with ones rather than counting
  // and takes no reset, so it reaches a known state from any start within the
  // shortest sys_rst_n.
  assign clear_request = force_sys || !sys_rst_n;
  assign enable_clear = clear_delay[ENABLE_CLEAR-1];
  assign ch_clear = clear_delay[CLEAR_DELAY-1];

  always_ff @(posedge sys_clk) begin
    if (ch_clear && !clear_request) begin
      clear_delay <= '0;
    end else if (clear_request || clear_delay[0]) begin
      clear_delay <= {clear_delay[CLEAR_DELAY-2:0], 1'b1};
    end
  end

  // The engine is told at once that it is leaving ch_clk, so that a capture
  // armed on ch_clk ends on the first engine edge after the request, which a
  // ch_clk that comes back before the enable clear gives it.
  always_ff @(posedge sys_clk) begin
    leaving <= clear_request || clear_delay[0];
  end

  assign ch_select = select && !clear_request && !clear_delay[0];

  // sys_clk side
  // The request to the ch_clk side is held until that side has answered, so
  // that no enable is left in flight in its synchronizer when it falls.
  always_ff @(posedge sys_clk) begin
    if (ch_clear) begin
      ch_request <= 1'b0;
    end else if (ch_request) begin
      ch_request <= ch_select || !on_ch;
    end else begin
      ch_request <= ch_select;
    end
  end

  adare_sync u_on_sync (
    .clk(sys_clk),
    .rst_n(!ch_clear),
    .d(ch_on),
    .q(on_ch)
  );

  assign sys_enable = !ch_select && !ch_request && !on_ch;
  // a clear under way ends without ch_clk, so the mux then waits on it no longer
  assign uses_ch = (ch_request || on_ch) && !clear_request && !clear_delay[0];
  assign settled = sys_enable || (ch_select && ch_request && on_ch);

  // ch_clk side, cleared only by the clear above
  // Rising-edge stages: the gate's latch holds the enable through the high
  // phase, so a change after the rising edge cuts no pulse, and the last
  // stage has a whole cycle to settle before the latch takes it.
  assign enable_clear_n = !enable_clear;
  assign ch_clear_n = !ch_clear;

  always_ff @(posedge ch_clk or negedge enable_clear_n) begin
    if (!enable_clear_n) begin
      ch_request_sync <= 1'b0;
      ch_enable <= 1'b0;
    end else begin
      ch_request_sync <= ch_request;
      ch_enable <= ch_request_sync;
    end
  end

  // The last stage tells the sys_clk side that the gate is shut. A ch_clk
  // stopped high holds the gate's latch open on an enable of 1, so this
  // stage waits for the clear gate.
  always_ff @(posedge ch_clk or negedge ch_clear_n) begin
    if (!ch_clear_n) begin
      ch_on <= 1'b0;
    end else begin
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
  // scan_clk joins here rather than through a test mux behind the gate, which
  // keeps two stages out of the engine clock's path. In scan test both
  // functional stages are held high, so the output follows scan_clk alone
  // whatever the mux's own registers do.
  assign functional = !test_mode;
  assign ch_pass = gate_open && functional;

  NAND2x2_ASAP7_75t_L u_sys_stage (
    .A(sys_gated),
    .B(functional),
    .Y(sys_stage_n)
  );

  NAND2x2_ASAP7_75t_L u_clear_gate (
    .A(ch_gated),
    .B(ch_pass),
    .Y(ch_stage_n)
  );

  NAND2x2_ASAP7_75t_L u_test_stage (
    .A(scan_clk),
    .B(test_mode),
    .Y(test_stage_n)
  );

  NAND3x2_ASAP7_75t_L u_combine (
    .A(sys_stage_n),
    .B(ch_stage_n),
    .C(test_stage_n),
    .Y(clk_out)
  );

endmodule
