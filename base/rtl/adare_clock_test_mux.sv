module adare_clock_test_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;
  logic functional_n;
  logic test_n;

  assign functional_select = ~test_mode;

  // each clock passes two inverting stages, so their rise and fall mismatch cancels
  NAND2x2_ASAP7_75t_L u_functional (
    .A(functional_clk),
    .B(functional_select),
    .Y(functional_n)
  );

  NAND2x2_ASAP7_75t_L u_test (
    .A(test_clk),
    .B(test_mode),
    .Y(test_n)
  );

  NAND2x2_ASAP7_75t_L u_out (
    .A(functional_n),
    .B(test_n),
    .Y(clk_out)
  );

endmodule
