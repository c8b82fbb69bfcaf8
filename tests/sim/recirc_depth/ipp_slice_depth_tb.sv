// Slice testbench at another recirculation depth

`timescale 1ns/1ps

module ipp_slice_depth_tb #(
  parameter int DEPTH = 8
);

  logic         clk;
  logic         rst_n;
  logic         dsc_valid;
  logic [127:0] dsc_data;
  logic         dsc_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_ready;
  logic         tw_valid;
  logic [2:0]   tw_table;
  logic [7:0]   tw_addr;
  logic [63:0]  tw_data;
  logic         tw_ack;
  logic         evt_bridged;
  logic         evt_routed;
  logic         evt_dropped;
  logic         evt_parity;
  logic         evt_backpressure;
  logic         bist_hold;
  logic         bist_quiet;
  logic         bist_en;
  logic         bist_valid;
  logic [1:0]   bist_op;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic [7:0]   bist_fail;
  logic         scan_in;
  logic         scan_out;
  logic         scan_en;
  logic         test_mode;

  ipp_slice_harness harness (.*);

  ipp_slice #(
    .RECIRC_DEPTH (DEPTH)
  ) dut (.*);

  initial
    $display("recirculation depth %0d", DEPTH);

endmodule
