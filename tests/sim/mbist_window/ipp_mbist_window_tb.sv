// Top bench run "mbist" with the MBIST operations at the slices recorded

`timescale 1ns/1ps

module ipp_mbist_window_tb;

  logic          clk;
  logic          rst_n;
  logic [7:0]    dsc_valid;
  logic [1023:0] dsc_data;
  logic [7:0]    dsc_ready;
  logic [7:0]    dec_valid;
  logic [511:0]  dec_data;
  logic [7:0]    dec_ready;
  logic          pclk;
  logic          apb_presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [15:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          scan_en;
  logic          test_mode;

  ipp_top_harness harness (.*);
  ipp_top dut (.*);

  // An operation reaches every slice in a cycle where all eight bist_valid are high
  logic [7:0] bist_valid;

  assign bist_valid = {dut.u_slice7.bist_valid, dut.u_slice6.bist_valid, dut.u_slice5.bist_valid,
                       dut.u_slice4.bist_valid, dut.u_slice3.bist_valid, dut.u_slice2.bist_valid,
                       dut.u_slice1.bist_valid, dut.u_slice0.bist_valid};

  // The longest run of core edges with an operation at every slice
  realtime run_start = -1.0;
  realtime best_start = -1.0;
  realtime best_end = -1.0;
  int run_edges = 0;
  int best_edges = 0;

  always @(posedge clk) begin
    if (bist_valid === 8'hFF) begin
      if (run_edges == 0)
        run_start = $realtime;
      run_edges++;
      if (run_edges > best_edges) begin
        best_edges = run_edges;
        best_start = run_start;
        best_end = $realtime;
      end
    end else begin
      run_edges = 0;
    end
  end

  final
    $display("MBIST operations at every slice: %0d edges without a gap, from %0.1f ns to %0.1f ns",
             best_edges, best_start, best_end);

endmodule
