module adare_clock_ctrl (
  input  logic sys_clk,
  input  logic ch_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic sys_rst_n,
  input  logic ch_rst_n,

  input  logic eng_sel,
  input  logic force_sys,

  output logic sys_clk_root,
  output logic ch_clk_root,
  output logic eng_clk,
  output logic sys_rst_sync_n,
  output logic ch_rst_sync_n,
  output logic eng_rst_sync_n,

  output logic ch_activity,
  output logic mux_on_ch,
  output logic mux_uses_ch,
  output logic mux_settled,

  output logic eng_on_ch,
  output logic eng_ch_in_reset
);

  logic ch_on;
  logic leaving;
  logic eng_on_ch_sync;
  logic eng_ch_rst_n;

  // root test muxes
  adare_clock_test_mux u_sys_test_mux (
    .functional_clk(sys_clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(sys_clk_root)
  );

  adare_clock_test_mux u_ch_test_mux (
    .functional_clk(ch_clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(ch_clk_root)
  );

  // engine clock
  adare_clock_mux u_eng_mux (
    .sys_clk(sys_clk),
    .ch_clk(ch_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .sys_rst_n(sys_rst_sync_n),
    .select(eng_sel),
    .force_sys(force_sys),
    .clk_out(eng_clk),
    .ch_on(ch_on),
    .on_ch(mux_on_ch),
    .leaving(leaving),
    .uses_ch(mux_uses_ch),
    .settled(mux_settled)
  );

  // reset synchronizers
  adare_reset_sync u_sys_reset_sync (
    .clk(sys_clk_root),
    .rst_n(sys_rst_n),
    .rst_sync_n(sys_rst_sync_n)
  );

  adare_reset_sync u_ch_reset_sync (
    .clk(ch_clk_root),
    .rst_n(ch_rst_n),
    .rst_sync_n(ch_rst_sync_n)
  );

  adare_reset_sync u_eng_reset_sync (
    .clk(eng_clk),
    .rst_n(sys_rst_n),
    .rst_sync_n(eng_rst_sync_n)
  );

  // ch_clk activity, watched from the sys_clk domain
  always_ff @(posedge ch_clk_root) begin
    if (!ch_rst_sync_n) begin
      ch_activity <= 1'b0;
    end else begin
      ch_activity <= !ch_activity;
    end
  end

  // engine-side status
  // It falls as soon as the mux starts to leave ch_clk, which it does only
  // under sys_rst_n, when the engine is in reset too, or by the force bit,
  // which is accepted only while ch_clk is absent and the engine has no edges.
  adare_sync u_eng_on_ch_sync (
    .clk(eng_clk),
    .rst_n(eng_rst_sync_n),
    .d(ch_on),
    .q(eng_on_ch_sync)
  );

  assign eng_on_ch = eng_on_ch_sync && !leaving;

  adare_sync #(
    .RESET_VALUE(1'b1)
  ) u_eng_ch_reset_sync (
    .clk(eng_clk),
    .rst_n(eng_rst_sync_n),
    .d(ch_rst_sync_n),
    .q(eng_ch_rst_n)
  );

  assign eng_ch_in_reset = !eng_ch_rst_n;

endmodule
