// Four-state reset check of the top

`timescale 1ns/1ps

module ipp_x_reset_tb;

  logic          clk = 0;
  logic          rst_n = 0;
  logic [7:0]    dsc_valid = '0;
  logic [1023:0] dsc_data = '0;
  logic [7:0]    dsc_ready;
  logic [7:0]    dec_valid;
  logic [511:0]  dec_data;
  logic [7:0]    dec_ready = '1;
  logic          pclk = 0;
  logic          apb_presetn = 0;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [15:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          tck = 0;
  logic          tms = 1;
  logic          tdi = 0;
  logic          tdo;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          scan_en = 0;
  logic          test_mode = 0;

  ipp_top dut (.*);

  // Clocks at their functional periods, out of phase with each other
  always #0.4545 clk = ~clk;

  initial begin
    #1.37;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #3.11;
    forever #20 tck = ~tck;
  end

  // Control outputs: every output but dec_data, apb_prdata, tdo and scan_out.
  // scan_out shows the last flop of each chain, which no reset defines.
  logic [25:0] control;
  assign control = {dsc_ready, dec_valid, apb_pready, apb_pslverr};

  bit judging = 0;
  int errors = 0;
  int samples = 0;

  task automatic judge(input string clock_name);
    if (judging) begin
      samples++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR at %0.1f ns (%s): control output unknown: dsc_ready %b dec_valid %b pready %b pslverr %b",
                   $realtime, clock_name, dsc_ready, dec_valid, apb_pready, apb_pslverr);
      end
    end
  endtask

  // Judge just before each rising edge of every clock
  always @(negedge clk) judge("clk");
  always @(negedge pclk) begin
    #2.5;
    judge("pclk");
  end

  // One APB read, driven at the falling pclk edge
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    do @(negedge pclk); while (apb_pready !== 1'b1 && $realtime < 20000);
    data = apb_prdata;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  int cycles;
  logic [31:0] data;

  initial begin
    $display("x_reset: core, APB and TAP resets from an unknown start");

    // Hold all three resets: TMS high for six tck edges resets the TAP
    repeat (6) @(posedge tck);
    @(negedge tck);
    tms = 0;
    repeat (2) @(posedge pclk);
    @(negedge clk);
    judging = 1;
    $display("x_reset: judging from %0.1f ns, with rst_n and apb_presetn still low", $realtime);

    // Release the APB reset, then the core reset
    @(negedge pclk);
    apb_presetn = 1;
    @(negedge clk);
    rst_n = 1;
    $display("x_reset: all resets released at %0.1f ns", $realtime);

    // Wait out the stretched core reset and idle
    cycles = 0;
    while (dsc_ready !== 8'hFF && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (dsc_ready !== 8'hFF) begin
      errors++;
      $display("ERROR: dsc_ready %b, not all high 200 cycles after reset", dsc_ready);
    end
    repeat (200) @(posedge clk);
    apb_read(16'h0000, data);
    if (data !== 32'h4950_0001) begin
      errors++;
      $display("ERROR: ID read %h", data);
    end
    apb_read(16'h0004, data);
    $display("x_reset: STATUS %h", data);
    repeat (200) @(posedge clk);

    $display("x_reset: %0d samples, outside the check: dec_data %0d, apb_prdata %0d, tdo %0d unknown bits",
             samples, $countbits(dec_data, 'x, 'z), $countbits(apb_prdata, 'x, 'z), $countbits(tdo, 'x, 'z));
    if (errors == 0 && samples > 0)
      $display("X_RESET PASS");
    else
      $error("X_RESET FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
