module adare_broadcast
  import adare_pkg::*;
(
  input  logic eng_clk,
  input  logic eng_rst_n,

  input  logic bus_req,
  input  logic bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bc_ack,
  output logic bc_err,
  output logic [31:0] bc_rdata_reg,

  input  logic capture_busy,
  output logic run_busy,

  output logic bc_read,
  output logic [5:0] bc_word,
  output logic [PHASE_BITS-1:0] bc_phase,
  input  logic [WORD_BITS-1:0] bc_rdata,

  output logic lane_bc_valid,
  output logic lane_bc_start,
  output logic lane_bc_last,
  output logic [SAMPLES_PER_CYCLE-1:0] lane_bc_field_valid,
  output logic [WORD_BITS-1:0] lane_bc_data,

  output logic [LANES-1:0] lane_cfg_valid,
  output logic [4:0] lane_cfg_addr,
  output logic [31:0] lane_cfg_wdata,

  input  logic lane_res_done,
  output logic [PHASE_BITS-1:0] hold_phase,
  output logic hold_last,
  input  logic results_run_done
);

  localparam logic [5:0] LAST_WORD = 6'(WORDS_PER_PHASE - 1);

  // register access decode
  logic access_start;
  logic select_config;
  logic start_request;
  logic start_refused;
  logic run_start;
  logic register_error;
  logic [31:0] register_rdata;

  logic [PHASE_BITS-1:0] first_phase;
  logic [4:0] phase_count;
  logic [7:0] pass_cycles;
  logic [7:0] pass_interval;

  assign access_start = bus_req & ~bc_ack;
  assign select_config = bus_addr[8];
  assign start_request = bus_wdata[0];
  assign start_refused = run_busy | capture_busy | (bus_wdata[12:8] == 5'd0) | (bus_wdata[12:8] > 5'(PHASES));

  always_comb begin
    register_error = 1'b0;
    register_rdata = '0;
    case (bus_addr[2:0])
      3'd0: begin
        register_rdata[0] = run_busy;
        register_rdata[7:4] = first_phase;
        register_rdata[12:8] = phase_count;
        register_error = bus_we & start_request & start_refused;
      end
      3'd1: begin
        register_rdata[0] = run_busy;
        register_rdata[7:4] = bc_phase;
        register_rdata[15:8] = pass_cycles;
        register_rdata[23:16] = pass_interval;
        register_error = bus_we;
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

  assign run_start = access_start & ~select_config & bus_we & (bus_addr[2:0] == 3'd0) & start_request & ~start_refused;

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      bc_ack <= 1'b0;
      bc_err <= 1'b0;
      bc_rdata_reg <= '0;
    end else begin
      bc_ack <= access_start;
      bc_err <= access_start & ~select_config & register_error;
      bc_rdata_reg <= '0;
      if (access_start & ~select_config & ~bus_we & ~register_error) begin
        bc_rdata_reg <= register_rdata;
      end
    end
  end

  // lane configuration writes
  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      lane_cfg_valid <= '0;
    end else begin
      lane_cfg_valid <= '0;
      if (access_start & select_config & bus_we) begin
        lane_cfg_valid[bus_addr[7:5]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (access_start & select_config & bus_we) begin
      lane_cfg_addr <= bus_addr[4:0];
      lane_cfg_wdata <= bus_wdata;
    end
  end

  // pass sequencer
  logic [4:0] passes_left;
  logic pass_first;
  logic pass_last;
  logic run_first;

  assign pass_first = bc_read & (bc_word == 6'd0);
  assign pass_last = bc_read & (bc_word == LAST_WORD);

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      run_busy <= 1'b0;
      bc_read <= 1'b0;
      bc_word <= '0;
      bc_phase <= '0;
      passes_left <= '0;
      first_phase <= '0;
      phase_count <= '0;
    end else begin
      if (run_start) begin
        run_busy <= 1'b1;
        bc_read <= 1'b1;
        bc_word <= '0;
        bc_phase <= bus_wdata[7:4];
        passes_left <= bus_wdata[12:8];
        first_phase <= bus_wdata[7:4];
        phase_count <= bus_wdata[12:8];
      end else begin
        if (results_run_done) begin
          run_busy <= 1'b0;
        end
        if (bc_read) begin
          bc_word <= bc_word + 6'd1;
        end
        if (pass_last) begin
          passes_left <= passes_left - 5'd1;
          if (passes_left == 5'd1) begin
            bc_read <= 1'b0;
          end else begin
            bc_phase <= bc_phase + 4'd1;
          end
        end
      end
    end
  end

  // pass timing from time stamps of a free-running counter
  logic [7:0] cycle_count;
  logic [7:0] start_stamp;
  logic [7:0] held_stamp;

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      cycle_count <= '0;
      run_first <= 1'b0;
      pass_cycles <= '0;
      pass_interval <= '0;
      hold_phase <= '0;
      hold_last <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (run_start) begin
        run_first <= 1'b1;
        pass_interval <= '0;
      end else if (pass_first) begin
        run_first <= 1'b0;
        if (!run_first) begin
          pass_interval <= cycle_count - start_stamp;
        end
      end
      if (lane_res_done) begin
        pass_cycles <= cycle_count - held_stamp;
      end
      if (pass_last) begin
        hold_phase <= bc_phase;
        hold_last <= passes_left == 5'd1;
      end
    end
  end

  // a pass hands its stamp, phase and last flag on at its last read, so they are steady from
  // its res_done through its drain, and are replaced before the next pass's res_done
  always_ff @(posedge eng_clk) begin
    if (pass_first) begin
      start_stamp <= cycle_count;
    end
    if (pass_last) begin
      held_stamp <= start_stamp;
    end
  end

  // broadcast pipeline: macro address, macro output register, spine
  logic fetch_valid;
  logic [5:0] fetch_word;
  logic data_valid;
  logic [5:0] data_word;

  always_ff @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
      lane_bc_valid <= 1'b0;
      lane_bc_start <= 1'b0;
      lane_bc_last <= 1'b0;
    end else begin
      fetch_valid <= bc_read;
      data_valid <= fetch_valid;
      lane_bc_valid <= data_valid;
      lane_bc_start <= data_valid & (data_word == 6'd0);
      lane_bc_last <= data_valid & (data_word == LAST_WORD);
    end
  end

  always_ff @(posedge eng_clk) begin
    fetch_word <= bc_word;
    data_word <= fetch_word;
    if (data_valid) begin
      lane_bc_data <= bc_rdata;
      lane_bc_field_valid <= (data_word == LAST_WORD) ? 4'b0111 : 4'b1111;
    end
  end

endmodule
