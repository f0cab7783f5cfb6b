module capture_engine
  import adare_pkg::*;
(
  input  logic eng_clk,
  input  logic ch_clk,
  input  logic sys_rst_n,
  input  logic ch_rst_n,

  input  logic req,
  input  logic we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  input  logic other_reply,

  input  logic bc_read_next,
  input  logic [5:0] bc_word_next,
  input  logic [PHASE_BITS-1:0] bc_phase,
  input  logic run_busy,
  input  logic eng_on_ch,
  input  logic ch_in_reset,

  input  logic [SAMPLES_PER_CYCLE*SAMPLE_BITS-1:0] adc_sample,
  input  logic [PHASE_BITS-1:0] adc_phase,
  input  logic adc_valid,

  output logic cap_ack,
  output logic cap_err,
  output logic [31:0] cap_rdata,
  output logic capture_busy,
  output logic [WORD_BITS-1:0] bc_rdata,
  output logic ev_capture_done,
  output logic ev_capture_abort,
  output logic ev_short_window,
  output logic ev_overflow
);

  logic eng_rst_n;
  logic eng_bus_req;
  logic eng_bus_we;
  logic [11:0] eng_bus_addr;
  logic [31:0] eng_bus_wdata;
  logic cap_select;
  logic bc_read;
  logic [5:0] bc_word;

  adare_reset_sync u_eng_reset_sync (
    .clk(eng_clk),
    .rst_n(sys_rst_n),
    .rst_sync_n(eng_rst_n)
  );

  // Every other target answers only its own address, so its answer is a free
  // input while the bridge holds an address outside the capture unit.
  adare_bridge_target u_eng_target (
    .clk(eng_clk),
    .rst_n(eng_rst_n),
    .req(req),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .ack(),
    .err(),
    .rdata(),
    .bus_req(eng_bus_req),
    .bus_we(eng_bus_we),
    .bus_addr(eng_bus_addr),
    .bus_wdata(eng_bus_wdata),
    .bus_ack(cap_ack | (other_reply & eng_bus_req & ~cap_select)),
    .bus_err(cap_err),
    .bus_rdata(cap_rdata)
  );

  assign cap_select = eng_bus_addr[11:3] == ADDR_CAP_CTRL[11:3] || eng_bus_addr[11];

  // broadcast reads, reset as in the broadcast unit
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      bc_read <= 1'b0;
      bc_word <= '0;
    end else begin
      bc_read <= bc_read_next;
      bc_word <= bc_word_next;
    end
  end

  adare_capture u_capture (
    .ch_clk(ch_clk),
    .ch_rst_n(ch_rst_n),
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .adc_sample(adc_sample),
    .adc_phase(adc_phase),
    .adc_valid(adc_valid),
    .eng_on_ch(eng_on_ch),
    .ch_in_reset(ch_in_reset),
    .bus_req(eng_bus_req && cap_select),
    .bus_we(eng_bus_we),
    .bus_addr(eng_bus_addr),
    .bus_wdata(eng_bus_wdata),
    .cap_ack(cap_ack),
    .cap_err(cap_err),
    .cap_rdata(cap_rdata),
    .run_busy(run_busy),
    .capture_busy(capture_busy),
    .bc_read(bc_read),
    .bc_word(bc_word),
    .bc_phase(bc_phase),
    .bc_rdata(bc_rdata),
    .ev_capture_done(ev_capture_done),
    .ev_capture_abort(ev_capture_abort),
    .ev_short_window(ev_short_window),
    .ev_overflow(ev_overflow)
  );

endmodule
