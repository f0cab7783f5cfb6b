module adare_revision_tie #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  // one kept tie cell a bit, so that a revision changes in metal alone
  for (genvar i = 0; i < 16; i++) begin : g_bit
    if (VALUE[i]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_tie (
        .H(value[i])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_L u_tie (
        .L(value[i])
      );
    end
  end

endmodule
