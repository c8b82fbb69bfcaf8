// Top testbench with TCK stopped from a random start

`timescale 1ns/1ps

module ipp_tck_stopped_tb;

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

  // Collect the MBIST controls that reach each slice
  logic [7:0] bist_en;
  logic [7:0] bist_valid;

  assign bist_en = {dut.u_slice7.bist_en, dut.u_slice6.bist_en, dut.u_slice5.bist_en, dut.u_slice4.bist_en,
                    dut.u_slice3.bist_en, dut.u_slice2.bist_en, dut.u_slice1.bist_en, dut.u_slice0.bist_en};
  assign bist_valid = {dut.u_slice7.bist_valid, dut.u_slice6.bist_valid, dut.u_slice5.bist_valid,
                       dut.u_slice4.bist_valid, dut.u_slice3.bist_valid, dut.u_slice2.bist_valid,
                       dut.u_slice1.bist_valid, dut.u_slice0.bist_valid};

  // Check from the first core edge after reset has acted until the end
  int operations = 0;

  always @(posedge clk) begin
    if (harness.armed) begin
      if (bist_en !== 8'h00 || bist_valid !== 8'h00) begin
        operations++;
        if (operations <= 10)
          $display("ERROR at %t: MBIST control reached a slice: bist_en %b bist_valid %b", $realtime, bist_en,
                   bist_valid);
      end
    end
  end

  final
    $display("MBIST controls seen at the slices after reset: %0d cycles", operations);

endmodule
