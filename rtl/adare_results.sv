module adare_results
  import adare_pkg::*;
(
  input  logic eng_clk,
  input  logic eng_rst_n,
  input  logic test_enable,

  input  logic bus_req,
  input  logic bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic res_ack,
  output logic res_err,
  output logic [31:0] res_rdata,

  input  logic lane_res_done,
  input  logic [PHASE_BITS-1:0] hold_phase,
  input  logic hold_last,

  output logic [1:0] lane_res_sel,
  input  logic [LANES*SUM_BITS-1:0] lane_res_data,

  output logic ev_pass_done,
  output logic ev_run_done
);

  localparam int RESULT_MACROS = 2;
  localparam logic [1:0] LAST_SELECT = 2'(REGRESSORS - 1);
  localparam logic [3:0] FREE_SLOT = 4'(LANES);

  // drain schedule: each select is held for nine cycles, eight taking one lane's sum each and
  // one left free, so that a firmware read waits at most eight cycles for the macro; the next
  // select is issued two cycles before its data is taken, as the lane answers two edges later
  logic drain_active;
  logic [3:0] drain_lane;
  logic [1:0] drain_select;
  logic [PHASE_BITS-1:0] drain_phase;
  logic drain_run_last;
  logic drain_take;
  logic drain_final;

  assign drain_take = drain_active & (drain_lane != FREE_SLOT);
  assign drain_final = drain_take & (drain_lane == 4'(LANES - 1)) & (drain_select == LAST_SELECT);

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      drain_active <= 1'b0;
      drain_lane <= '0;
      drain_select <= '0;
      lane_res_sel <= '0;
    end else begin
      if (lane_res_done & ~drain_active) begin
        drain_active <= 1'b1;
        drain_lane <= '0;
        drain_select <= '0;
        lane_res_sel <= '0;
      end else if (drain_active) begin
        if (drain_lane == FREE_SLOT) begin
          drain_lane <= '0;
          drain_select <= drain_select + 2'd1;
        end else begin
          drain_lane <= drain_lane + 4'd1;
        end
        if ((drain_lane == 4'(LANES - 2)) & (drain_select != LAST_SELECT)) begin
          lane_res_sel <= drain_select + 2'd1;
        end
        if (drain_final) begin
          drain_active <= 1'b0;
          lane_res_sel <= '0;
        end
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (lane_res_done & ~drain_active) begin
      drain_phase <= hold_phase;
      drain_run_last <= hold_last;
    end
  end

  // write stage: regressor j of lane k is sum 4k + j of the phase
  logic write_valid;
  logic write_final;
  logic write_bank;
  logic [RES_ADDR_BITS-1:0] write_address;
  logic [SUM_BITS-1:0] write_sum;

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      write_valid <= drain_take;
      write_final <= drain_final;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (drain_take) begin
      write_bank <= drain_phase[PHASE_BITS-1];
      write_address <= {drain_phase[PHASE_BITS-2:0], drain_lane[2:0], drain_select};
      write_sum <= lane_res_data[SUM_BITS*drain_lane[2:0] +: SUM_BITS];
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      ev_pass_done <= 1'b0;
      ev_run_done <= 1'b0;
    end else begin
      ev_pass_done <= write_valid & write_final;
      ev_run_done <= write_valid & write_final & drain_run_last;
    end
  end

  // firmware reads; a read of the low half waits for a cycle without an engine write to its macro
  logic access_start;
  logic access_pending;
  logic access_fetch;
  logic firmware_bank;
  logic firmware_go;
  logic [7:0] high_latch;
  logic [RESULT_MACROS-1:0][WORD_BITS-1:0] ram_read_data;
  logic [SUM_BITS-1:0] firmware_word;

  assign access_start = bus_req & ~res_ack & ~access_pending & ~access_fetch;
  assign firmware_bank = bus_addr[9];
  assign firmware_go = access_pending & ~(write_valid & (write_bank == firmware_bank));
  assign firmware_word = ram_read_data[firmware_bank][SUM_BITS-1:0];

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      res_ack <= 1'b0;
      res_err <= 1'b0;
      res_rdata <= '0;
      access_pending <= 1'b0;
      access_fetch <= 1'b0;
      high_latch <= '0;
    end else begin
      res_ack <= 1'b0;
      res_err <= 1'b0;
      res_rdata <= '0;
      access_fetch <= firmware_go;
      if (firmware_go) begin
        access_pending <= 1'b0;
      end
      if (access_fetch) begin
        res_ack <= 1'b1;
        res_rdata <= firmware_word[31:0];
        high_latch <= firmware_word[SUM_BITS-1:32];
      end
      if (access_start) begin
        if (bus_we) begin
          res_ack <= 1'b1;
          res_err <= 1'b1;
        end else if (bus_addr[0]) begin
          res_ack <= 1'b1;
          res_rdata <= {{24{high_latch[7]}}, high_latch};
        end else begin
          access_pending <= 1'b1;
        end
      end
    end
  end

  // macros, one for each half of the phases
  logic [WORD_BITS-1:0] write_word;
  logic [RESULT_MACROS-1:0] engine_write;
  logic [RESULT_MACROS-1:0] ram_enable;
  logic [RESULT_MACROS-1:0][RES_ADDR_BITS-1:0] ram_address;

  assign write_word = {{(WORD_BITS-SUM_BITS){write_sum[SUM_BITS-1]}}, write_sum};

  always_comb begin
    for (int m = 0; m < RESULT_MACROS; m++) begin
      engine_write[m] = write_valid & (write_bank == 1'(m));
      ram_enable[m] = engine_write[m] | (firmware_go & (firmware_bank == 1'(m)));
      ram_address[m] = engine_write[m] ? write_address : bus_addr[8:1];
    end
  end

  adare_res_ram u_res_ram0 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .enable(ram_enable[0]),
    .write_enable(engine_write[0]),
    .address(ram_address[0]),
    .write_data(write_word),
    .read_data(ram_read_data[0])
  );

  adare_res_ram u_res_ram1 (
    .clk(eng_clk),
    .test_enable(test_enable),
    .enable(ram_enable[1]),
    .write_enable(engine_write[1]),
    .address(ram_address[1]),
    .write_data(write_word),
    .read_data(ram_read_data[1])
  );

endmodule
