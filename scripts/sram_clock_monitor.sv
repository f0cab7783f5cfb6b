`timescale 1ns/1ps

// eng_clk at the output of its mux, a kept cell of the same name in the RTL
// and in every netlist
`ifdef SRAM_CHECK_NETLIST
`define SRAM_CHECK_ENG_CLOCK adare_wpc_tb.dut.\u_clock_ctrl.u_eng_mux.u_combine .Y
`else
`define SRAM_CHECK_ENG_CLOCK adare_wpc_tb.dut.u_clock_ctrl.u_eng_mux.u_combine.Y
`endif

module adare_sram_clock_monitor #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic access
);

  wire eng_clk = `SRAM_CHECK_ENG_CLOCK;

  string path;
  logic eng_clk_last = 1'b0;
  logic clock_last = 1'b0;
  longint cycle = 0;
  logic cycle_access = 1'b0;
  int cycle_edges = 0;

  // runs of cycles alike
  longint run_first = 0;
  longint run_length = 0;
  logic run_access = 1'b0;
  int run_edges = 0;

  initial path = $sformatf("%m");

  function automatic void write_run();
    if (run_length > 0)
      $display("sram_clock run %s %s %0d %0d %b %0d", path, PIN, run_first, run_length, run_access, run_edges);
  endfunction

  function automatic void close_cycle();
    if (run_length > 0 && run_access == cycle_access && run_edges == cycle_edges) begin
      run_length++;
    end else begin
      write_run();
      run_first = cycle;
      run_length = 1;
      run_access = cycle_access;
      run_edges = cycle_edges;
    end
  endfunction

  // One process follows both clocks. A gated edge comes after the eng_clk
  // edge that makes it, even in the same time step, so it is counted in the
  // cycle that the eng_clk edge opens. Cycle 0 is the time before the first
  // eng_clk edge, with no access.
  always @(eng_clk or clock) begin
    if (eng_clk && !eng_clk_last) begin
      close_cycle();
      cycle++;
      cycle_access = access;
      cycle_edges = 0;
    end
    if (clock && !clock_last)
      cycle_edges++;
    eng_clk_last = eng_clk;
    clock_last = clock;
  end

  final begin
    close_cycle();
    write_run();
    $display("sram_clock end %s %s %0d", path, PIN, cycle);
  end

endmodule

bind fakeregfile_128x64 adare_sram_clock_monitor #(.PIN("rclk")) u_rclk_monitor (.clock(rclk), .access(ren_in));
bind fakeregfile_128x64 adare_sram_clock_monitor #(.PIN("wclk")) u_wclk_monitor (.clock(wclk), .access(wen_in));
bind fakeram_256x64 adare_sram_clock_monitor #(.PIN("clk")) u_clk_monitor (.clock(clk), .access(ce_in));
