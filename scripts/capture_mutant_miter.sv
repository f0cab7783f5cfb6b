module capture_mutant_miter #(
  parameter PORTS = 0
) (
  input         eng_clk,
  input         eng_rst_next,

  input         req,
  input         we,
  input  [11:0] addr,
  input  [31:0] wdata,
  input         other_reply,

  input         port_bus_req,
  input         port_bus_we,
  input  [11:0] port_bus_addr,
  input  [31:0] port_bus_wdata,

  input         bc_read_next,
  input  [5:0]  bc_word_next,
  input  [3:0]  bc_phase,
  input         run_busy,
  input         eng_on_ch,
  input         ch_in_reset,

  input         ch_valid,
  input         ch_toggle,
  input         ch_reset,
  input  [23:0] ch_sample,
  input  [3:0]  ch_phase,

  input  [511:0] read_word,
  input  [511:0] other_word
);

  wire        bus_req;
  wire        bus_we;
  wire [11:0] bus_addr;
  wire [31:0] bus_wdata;
  reg         bc_read;
  reg  [5:0]  bc_word;

  wire        golden_ack, mutant_ack;
  wire        golden_err, mutant_err;
  wire [31:0] golden_rdata, mutant_rdata;
  wire        golden_busy, mutant_busy;
  wire [63:0] golden_bc_rdata, mutant_bc_rdata;
  wire [3:0]  golden_events, mutant_events;

  wire         golden_pending, mutant_pending;
  wire         golden_fetch, mutant_fetch;
  wire         broadcast_fetch;
  wire [2:0]   broadcast_bank;

  wire [7:0]   golden_read_enable, mutant_read_enable;
  wire [55:0]  golden_read_address, mutant_read_address;
  reg  [511:0] golden_read_data;
  wire [511:0] mutant_read_data;
  reg  [7:0]   read_same;
  wire [7:0]   golden_write_enable, mutant_write_enable;
  wire [55:0]  golden_write_address, mutant_write_address;
  wire [511:0] golden_write_mask, mutant_write_mask;
  wire [511:0] golden_write_data, mutant_write_data;

  // eng_rst_n as the synchronizer gives it at engine edges: low for the
  // first two, and never low for one edge alone. It comes from a register so
  // that the assumptions below hold on state alone, as correspondence needs.
  reg       eng_rst_n;
  reg [1:0] reset_history;
  reg [1:0] edges;

  always @(posedge eng_clk) begin
    eng_rst_n <= eng_rst_next;
    reset_history <= {reset_history[0], eng_rst_n};
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  // engine side of the top, or free inputs
  generate
    if (PORTS) begin : g_ports
      assign bus_req = port_bus_req;
      assign bus_we = port_bus_we;
      assign bus_addr = port_bus_addr;
      assign bus_wdata = port_bus_wdata;
    end else begin : g_engine
      wire eng_bus_req;
      wire cap_select;

      always @* begin
        if (edges != 2'd2) assume (!eng_rst_n);
        assume (!(reset_history == 2'b10 && eng_rst_n));
      end

      // Every other target answers only its own address, so its answer is a
      // free input while the bridge holds an address outside the capture unit.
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
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(golden_ack | (other_reply & eng_bus_req & ~cap_select)),
        .bus_err(golden_err),
        .bus_rdata(golden_rdata)
      );

      // ADDR_CAP_CTRL to ADDR_CAP_STATUS and the accumulators, as in the top
      assign cap_select = bus_addr[11:3] == 9'h040 || bus_addr[11];
      assign bus_req = eng_bus_req && cap_select;

      // access_pending differs between the designs only after the first edge
      // of a reset, and outside reset both designs read the same macro words.
      // This is proved with the outputs, and the proof may assume that it held
      // in the cycle before, which cannot hide its own first failure.
      wire pending_alone = golden_pending != mutant_pending;
      reg [7:0] address_differs;
      reg helper_held = 1'b1;
      integer j;

      always @* begin
        for (j = 0; j < 8; j = j + 1)
          address_differs[j] = golden_read_enable[j]
                               && golden_read_address[7*j +: 7] != mutant_read_address[7*j +: 7];
      end

      wire helper = (!pending_alone || (!golden_pending && reset_history == 2'b10 && !bus_req
                                        && !bc_read && !golden_fetch && !mutant_fetch))
                    && (!eng_rst_n || (golden_read_enable == mutant_read_enable && address_differs == 8'd0))
                    && (!golden_fetch || read_same[bus_addr[3:1]])
                    && (!broadcast_fetch || read_same[broadcast_bank]);

      always @(posedge eng_clk) helper_held <= helper;

      always @* begin
        assume (helper_held);
        assert (helper);
      end
    end
  endgenerate

  // broadcast reads, reset as in the broadcast unit
  always @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      bc_read <= 1'b0;
      bc_word <= 6'd0;
    end else begin
      bc_read <= bc_read_next;
      bc_word <= bc_word_next;
    end
  end

  adare_capture_golden u_golden (
    .ch_clk(1'b0), .ch_rst_n(1'b1), .eng_clk(eng_clk), .eng_rst_n(eng_rst_n),
    .adc_sample(24'd0), .adc_phase(4'd0), .adc_valid(1'b0),
    .ch_valid(ch_valid), .ch_toggle(ch_toggle), .ch_reset(ch_reset),
    .ch_sample(ch_sample), .ch_phase(ch_phase),
    .eng_on_ch(eng_on_ch), .ch_in_reset(ch_in_reset),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .cap_ack(golden_ack), .cap_err(golden_err), .cap_rdata(golden_rdata),
    .run_busy(run_busy), .capture_busy(golden_busy),
    .bc_read(bc_read), .bc_word(bc_word), .bc_phase(bc_phase), .bc_rdata(golden_bc_rdata),
    .ev_capture_done(golden_events[0]), .ev_capture_abort(golden_events[1]),
    .ev_short_window(golden_events[2]), .ev_overflow(golden_events[3]),
    .macro_read_enable(golden_read_enable), .macro_read_address(golden_read_address),
    .macro_read_data(golden_read_data), .macro_write_enable(golden_write_enable),
    .macro_write_address(golden_write_address), .macro_write_mask(golden_write_mask),
    .macro_write_data(golden_write_data),
    .probe_pending(golden_pending), .probe_fetch(golden_fetch),
    .probe_broadcast_fetch(broadcast_fetch),
    .probe_broadcast_bank(broadcast_bank)
  );

  adare_capture_mutant u_mutant (
    .ch_clk(1'b0), .ch_rst_n(1'b1), .eng_clk(eng_clk), .eng_rst_n(eng_rst_n),
    .adc_sample(24'd0), .adc_phase(4'd0), .adc_valid(1'b0),
    .ch_valid(ch_valid), .ch_toggle(ch_toggle), .ch_reset(ch_reset),
    .ch_sample(ch_sample), .ch_phase(ch_phase),
    .eng_on_ch(eng_on_ch), .ch_in_reset(ch_in_reset),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .cap_ack(mutant_ack), .cap_err(mutant_err), .cap_rdata(mutant_rdata),
    .run_busy(run_busy), .capture_busy(mutant_busy),
    .bc_read(bc_read), .bc_word(bc_word), .bc_phase(bc_phase), .bc_rdata(mutant_bc_rdata),
    .ev_capture_done(mutant_events[0]), .ev_capture_abort(mutant_events[1]),
    .ev_short_window(mutant_events[2]), .ev_overflow(mutant_events[3]),
    .macro_read_enable(mutant_read_enable), .macro_read_address(mutant_read_address),
    .macro_read_data(mutant_read_data), .macro_write_enable(mutant_write_enable),
    .macro_write_address(mutant_write_address), .macro_write_mask(mutant_write_mask),
    .macro_write_data(mutant_write_data),
    .probe_pending(mutant_pending), .probe_fetch(mutant_fetch),
    .probe_broadcast_fetch(),
    .probe_broadcast_bank()
  );

  // macro read ports
  // The golden design reads free words. Both designs write the same words,
  // which the asserts below check, so where both read one address in one
  // cycle the mutant gets the golden's word, and read_same marks the banks
  // where that holds. Elsewhere the mutant reads a free word in every cycle.
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_macro
      wire same_read = golden_read_enable[m] && mutant_read_enable[m]
                       && golden_read_address[7*m +: 7] == mutant_read_address[7*m +: 7];

      assign mutant_read_data[64*m +: 64] = read_same[m] ? golden_read_data[64*m +: 64] : other_word[64*m +: 64];

      always @(posedge eng_clk) begin
        if (golden_read_enable[m]) golden_read_data[64*m +: 64] <= read_word[64*m +: 64];
        if (same_read) read_same[m] <= 1'b1;
        else if (golden_read_enable[m] || mutant_read_enable[m]) read_same[m] <= 1'b0;
      end
    end
  endgenerate

  // outputs and macro writes
  reg [7:0] write_word_differs;
  integer i;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      write_word_differs[i] = golden_write_enable[i]
        && (golden_write_address[7*i +: 7] != mutant_write_address[7*i +: 7]
            || golden_write_mask[64*i +: 64] != mutant_write_mask[64*i +: 64]
            || (golden_write_data[64*i +: 64] & golden_write_mask[64*i +: 64])
               != (mutant_write_data[64*i +: 64] & mutant_write_mask[64*i +: 64]));
    end
  end

  always @* begin
    assert (golden_ack == mutant_ack && golden_err == mutant_err && golden_rdata == mutant_rdata);
    assert (golden_busy == mutant_busy && golden_events == mutant_events);
    assert (golden_bc_rdata == mutant_bc_rdata);
    assert (golden_write_enable == mutant_write_enable && write_word_differs == 8'd0);
  end

endmodule

module reset_sync_check (
  input clk,
  input rst_n
);

  wire rst_sync_n;
  reg [1:0] history;
  reg [1:0] edges;

  adare_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  always @(posedge clk) begin
    history <= {history[0], rst_sync_n};
    if (edges != 2'd2) edges <= edges + 2'd1;
    if (edges != 2'd2) assert (!rst_sync_n);
    assert (!(history == 2'b10 && rst_sync_n));
  end

endmodule
