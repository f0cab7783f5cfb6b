module adare_wpc
  import adare_pkg::*;
(
  input  logic sys_clk,
  input  logic ch_clk,
  input  logic scan_clk,
  input  logic sys_rst_n,
  input  logic ch_rst_n,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [31:0] reg_rdata,
  output logic reg_irq,

  input  logic [WRITE_BITS-1:0] nrz_data,
  input  logic nrz_gate,
  input  logic [SAMPLES_PER_CYCLE*SAMPLE_BITS-1:0] adc_sample,
  input  logic [PHASE_BITS-1:0] adc_phase,
  input  logic adc_valid,
  output logic [WRITE_BITS-1:0] wr_trans,
  output logic [WRITE_BITS*CODE_BITS-1:0] wr_code,
  output logic wr_gate,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic sys_clk_root;
  logic ch_clk_root;
  logic eng_clk;
  logic sys_rst_sync_n;
  logic ch_rst_sync_n;
  logic eng_rst_n;

  logic eng_sel;
  logic force_sys;
  logic ch_activity;
  logic mux_on_ch;
  logic mux_uses_ch;
  logic mux_settled;
  logic eng_on_ch;
  logic eng_ch_in_reset;

  logic capture_busy;
  logic run_busy;
  logic [5:0] event_toggle;

  logic ch_req;
  logic ch_we;
  logic [11:0] ch_addr;
  logic [31:0] ch_wdata;
  logic ch_ack;
  logic ch_err;
  logic [31:0] ch_rdata;
  logic ch_bus_req;
  logic ch_bus_we;
  logic [11:0] ch_bus_addr;
  logic [31:0] ch_bus_wdata;
  logic wp_ack;
  logic wp_err;
  logic [31:0] wp_rdata;

  logic eng_req;
  logic eng_we;
  logic [11:0] eng_addr;
  logic [31:0] eng_wdata;
  logic eng_ack;
  logic eng_err;
  logic [31:0] eng_rdata;
  logic eng_bus_req;
  logic eng_bus_we;
  logic [11:0] eng_bus_addr;
  logic [31:0] eng_bus_wdata;
  logic eng_bus_ack;
  logic eng_bus_err;
  logic [31:0] eng_bus_rdata;

  logic cap_select;
  logic bc_select;
  logic res_select;
  logic unmapped_ack;
  logic cap_ack;
  logic cap_err;
  logic [31:0] cap_rdata;
  logic bc_ack;
  logic bc_err;
  logic [31:0] bc_rdata_reg;
  logic res_ack;
  logic res_err;
  logic [31:0] res_rdata;

  logic ev_capture_done;
  logic ev_capture_abort;
  logic ev_short_window;
  logic ev_overflow;
  logic ev_pass_done;
  logic ev_run_done;

  logic bc_read;
  logic [5:0] bc_word;
  logic [PHASE_BITS-1:0] bc_phase;
  logic [WORD_BITS-1:0] bc_rdata;

  logic lane_bc_valid;
  logic lane_bc_start;
  logic lane_bc_last;
  logic [SAMPLES_PER_CYCLE-1:0] lane_bc_field_valid;
  logic [WORD_BITS-1:0] lane_bc_data;
  logic [LANES-1:0] lane_cfg_valid;
  logic [4:0] lane_cfg_addr;
  logic [31:0] lane_cfg_wdata;
  logic [1:0] lane_res_sel;
  logic [LANES*SUM_BITS-1:0] lane_res_data;
  logic lane_res_done;
  logic [PHASE_BITS-1:0] hold_phase;
  logic hold_last;

  // clocks and resets
  adare_clock_ctrl u_clock_ctrl (
    .sys_clk(sys_clk),
    .ch_clk(ch_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .sys_rst_n(sys_rst_n),
    .ch_rst_n(ch_rst_n),
    .eng_sel(eng_sel),
    .force_sys(force_sys),
    .sys_clk_root(sys_clk_root),
    .ch_clk_root(ch_clk_root),
    .eng_clk(eng_clk),
    .sys_rst_sync_n(sys_rst_sync_n),
    .ch_rst_sync_n(ch_rst_sync_n),
    .eng_rst_sync_n(eng_rst_n),
    .ch_activity(ch_activity),
    .mux_on_ch(mux_on_ch),
    .mux_uses_ch(mux_uses_ch),
    .mux_settled(mux_settled),
    .eng_on_ch(eng_on_ch),
    .eng_ch_in_reset(eng_ch_in_reset)
  );

  // register block
  adare_regs u_regs (
    .clk(sys_clk_root),
    .rst_n(sys_rst_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .eng_sel(eng_sel),
    .force_sys(force_sys),
    .mux_on_ch(mux_on_ch),
    .mux_uses_ch(mux_uses_ch),
    .mux_settled(mux_settled),
    .ch_activity(ch_activity),
    .ch_rst_n(ch_rst_sync_n),
    .capture_busy(capture_busy),
    .run_busy(run_busy),
    .event_toggle(event_toggle),
    .ch_req(ch_req),
    .ch_we(ch_we),
    .ch_addr(ch_addr),
    .ch_wdata(ch_wdata),
    .ch_ack(ch_ack),
    .ch_err(ch_err),
    .ch_rdata(ch_rdata),
    .eng_req(eng_req),
    .eng_we(eng_we),
    .eng_addr(eng_addr),
    .eng_wdata(eng_wdata),
    .eng_ack(eng_ack),
    .eng_err(eng_err),
    .eng_rdata(eng_rdata)
  );

  // channel domain
  adare_bridge_target u_ch_target (
    .clk(ch_clk_root),
    .rst_n(ch_rst_sync_n),
    .req(ch_req),
    .we(ch_we),
    .addr(ch_addr),
    .wdata(ch_wdata),
    .ack(ch_ack),
    .err(ch_err),
    .rdata(ch_rdata),
    .bus_req(ch_bus_req),
    .bus_we(ch_bus_we),
    .bus_addr(ch_bus_addr),
    .bus_wdata(ch_bus_wdata),
    .bus_ack(wp_ack),
    .bus_err(wp_err),
    .bus_rdata(wp_rdata)
  );

  adare_write_path u_write_path (
    .clk(ch_clk_root),
    .rst_n(ch_rst_sync_n),
    .async_rst_n(ch_rst_n),
    .nrz_data(nrz_data),
    .nrz_gate(nrz_gate),
    .bus_req(ch_bus_req),
    .bus_we(ch_bus_we),
    .bus_addr(ch_bus_addr),
    .bus_wdata(ch_bus_wdata),
    .wp_ack(wp_ack),
    .wp_err(wp_err),
    .wp_rdata(wp_rdata),
    .wr_trans(wr_trans),
    .wr_code(wr_code),
    .wr_gate(wr_gate)
  );

  // engine domain
  adare_bridge_target u_eng_target (
    .clk(eng_clk),
    .rst_n(eng_rst_n),
    .req(eng_req),
    .we(eng_we),
    .addr(eng_addr),
    .wdata(eng_wdata),
    .ack(eng_ack),
    .err(eng_err),
    .rdata(eng_rdata),
    .bus_req(eng_bus_req),
    .bus_we(eng_bus_we),
    .bus_addr(eng_bus_addr),
    .bus_wdata(eng_bus_wdata),
    .bus_ack(eng_bus_ack),
    .bus_err(eng_bus_err),
    .bus_rdata(eng_bus_rdata)
  );

  // engine address decode
  assign cap_select = eng_bus_addr[11:3] == ADDR_CAP_CTRL[11:3] || eng_bus_addr[11];
  assign bc_select = eng_bus_addr[11:3] == ADDR_PASS_CTRL[11:3] || eng_bus_addr[11:8] == ADDR_LANE_CFG[11:8];
  assign res_select = eng_bus_addr[11:10] == ADDR_RESULTS[11:10];
  assign unmapped_ack = eng_bus_req && !cap_select && !bc_select && !res_select;

  assign eng_bus_ack = cap_ack || bc_ack || res_ack || unmapped_ack;
  assign eng_bus_err = (cap_ack && cap_err) || (bc_ack && bc_err) || (res_ack && res_err) || unmapped_ack;
  assign eng_bus_rdata = cap_rdata | bc_rdata_reg | res_rdata;

  adare_bridge_events u_events (
    .clk(eng_clk),
    .rst_n(eng_rst_n),
    .event_pulse({ev_run_done, ev_pass_done, ev_overflow, ev_short_window, ev_capture_abort, ev_capture_done}),
    .event_toggle(event_toggle)
  );

  adare_capture u_capture (
    .ch_clk(ch_clk_root),
    .ch_rst_n(ch_rst_sync_n),
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .test_enable(scan_en),
    .adc_sample(adc_sample),
    .adc_phase(adc_phase),
    .adc_valid(adc_valid),
    .eng_on_ch(eng_on_ch),
    .ch_in_reset(eng_ch_in_reset),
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

  adare_broadcast u_broadcast (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bus_req(eng_bus_req && bc_select),
    .bus_we(eng_bus_we),
    .bus_addr(eng_bus_addr),
    .bus_wdata(eng_bus_wdata),
    .bc_ack(bc_ack),
    .bc_err(bc_err),
    .bc_rdata_reg(bc_rdata_reg),
    .capture_busy(capture_busy),
    .run_busy(run_busy),
    .bc_read(bc_read),
    .bc_word(bc_word),
    .bc_phase(bc_phase),
    .bc_rdata(bc_rdata),
    .lane_bc_valid(lane_bc_valid),
    .lane_bc_start(lane_bc_start),
    .lane_bc_last(lane_bc_last),
    .lane_bc_field_valid(lane_bc_field_valid),
    .lane_bc_data(lane_bc_data),
    .lane_cfg_valid(lane_cfg_valid),
    .lane_cfg_addr(lane_cfg_addr),
    .lane_cfg_wdata(lane_cfg_wdata),
    .lane_res_done(lane_res_done),
    .hold_phase(hold_phase),
    .hold_last(hold_last),
    .results_run_done(ev_run_done)
  );

  adare_results u_results (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .test_enable(scan_en),
    .bus_req(eng_bus_req && res_select),
    .bus_we(eng_bus_we),
    .bus_addr(eng_bus_addr),
    .bus_wdata(eng_bus_wdata),
    .res_ack(res_ack),
    .res_err(res_err),
    .res_rdata(res_rdata),
    .lane_res_done(lane_res_done),
    .hold_phase(hold_phase),
    .hold_last(hold_last),
    .lane_res_sel(lane_res_sel),
    .lane_res_data(lane_res_data),
    .ev_pass_done(ev_pass_done),
    .ev_run_done(ev_run_done)
  );

  // lanes
  // All lanes run in lockstep, so lane 0's res_done stands for all of them.
  adare_lane u_lane0 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[0*SUM_BITS +: SUM_BITS]),
    .res_done(lane_res_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane1 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[1*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane2 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[2*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane3 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[3*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane4 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[4]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[4*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane5 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[5]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[5*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane6 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[6]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[6*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  adare_lane u_lane7 (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .bc_valid(lane_bc_valid),
    .bc_start(lane_bc_start),
    .bc_last(lane_bc_last),
    .bc_field_valid(lane_bc_field_valid),
    .bc_data(lane_bc_data),
    .cfg_valid(lane_cfg_valid[7]),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .res_sel(lane_res_sel),
    .res_data(lane_res_data[7*SUM_BITS +: SUM_BITS]),
    .res_done(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // chains 16 to 19 are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
