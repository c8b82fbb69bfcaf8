// Scan shift through every chain of a netlist

`timescale 1ns/1ps

module ipp_scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 1;
`endif
  localparam int LONGEST = 6000;
  localparam int CYCLES = LONGEST + 1500;

  logic              clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              scan_en = 1;
  logic              test_mode = 1;

  // Shift clock: every scan clock at 5 ns, in phase
  always #2.5 clk = ~clk;

`ifdef SCAN_TOP
  logic [7:0]   dsc_ready;
  logic [7:0]   dec_valid;
  logic [511:0] dec_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tdo;

  ipp_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .dsc_valid   (8'd0),
    .dsc_data    (1024'd0),
    .dsc_ready   (dsc_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (8'hFF),
    .pclk        (clk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );
`else
  logic        dsc_ready;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        tw_ack;
  logic [4:0]  events;
  logic        bist_quiet;
  logic [7:0]  bist_fail;

  ipp_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .dsc_valid        (1'b0),
    .dsc_data         (128'd0),
    .dsc_ready        (dsc_ready),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_ready        (1'b1),
    .tw_valid         (1'b0),
    .tw_table         (3'd0),
    .tw_addr          (8'd0),
    .tw_data          (64'd0),
    .tw_ack           (tw_ack),
    .evt_bridged      (events[0]),
    .evt_routed       (events[1]),
    .evt_dropped      (events[2]),
    .evt_parity       (events[3]),
    .evt_backpressure (events[4]),
    .bist_hold        (1'b0),
    .bist_quiet       (bist_quiet),
    .bist_en          (1'b0),
    .bist_valid       (1'b0),
    .bist_op          (2'd0),
    .bist_addr        (8'd0),
    .bist_data        (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );
`endif

  // Bits shifted in at each rising edge, and seen at scan_out just before it
  logic [CHAINS-1:0] shifted [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int expected_length = 0;
  int expected_total = 0;
  int total = 0;
  int errors = 0;

  function automatic bit returns_pattern(input int chain, input int length, input logic polarity);
    for (int t = length; t < CYCLES; t++)
      if (seen[t][chain] !== (shifted[t - length][chain] ^ polarity))
        return 0;
    return 1;
  endfunction

  initial begin
    int found;
    logic polarity;
    void'($value$plusargs("expected_length=%d", expected_length));
    void'($value$plusargs("expected_total=%d", expected_total));
    $display("scan_shift: %0d chain(s), %0d shift cycles", CHAINS, CYCLES);

    // Shift random bits, changing scan_in at the falling edge
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      scan_in = CHAINS'({$urandom, $urandom});
      shifted[t] = scan_in;
      #2.4;
      seen[t] = scan_out;
      if (t % 2000 == 0)
        $display("scan_shift: cycle %0d", t);
    end

    // Find the delay and polarity at which each chain returns its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (int length = 1; length <= LONGEST && found == 0; length++) begin
        polarity = seen[length][chain] ^ shifted[0][chain];
        if (!$isunknown(polarity) && returns_pattern(chain, length, polarity))
          found = length;
      end
      if (found == 0) begin
        errors++;
        $display("ERROR: chain %0d returns no shifted pattern within %0d cycles", chain, LONGEST);
      end else begin
        $display("scan_shift: chain %0d length %0d, %s", chain, found, polarity ? "inverted" : "true");
        total += found;
        if (expected_length > 0 && CHAINS == 1 && found != expected_length) begin
          errors++;
          $display("ERROR: chain %0d length %0d, expected %0d scan flops", chain, found, expected_length);
        end
      end
    end

    // Every scan flop of the netlist lies on exactly one chain
    $display("scan_shift: %0d flops on the chains", total);
    if (expected_total > 0 && total != expected_total) begin
      errors++;
      $display("ERROR: %0d flops on the chains, expected %0d scan flops", total, expected_total);
    end

    if (errors == 0)
      $display("SCAN_SHIFT PASS");
    else
      $error("SCAN_SHIFT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
