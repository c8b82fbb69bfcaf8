// Routed 64-byte line rate of the slice

`timescale 1ns/1ps

module ipp_routed64_slice_tb;

  import ipp_routed64_pkg::*;

  localparam int WRITE_BOUND = 30;
  localparam int LEAST_WINDOW = 5000;
  localparam real LEAST_RATE = 99.9;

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

  ipp_slice dut (.*);

  // Run settings
  real period_ns = 0.833;
  int rate_numerator = 252;
  int rate_denominator = 125;
  int warmup_packets = 1000;
  int window_packets = LEAST_WINDOW;
  int seed = 1;
  int limit_us = 100;
  bit bad_case = 0;
  string vcd_file = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rate_numerator=%d", rate_numerator));
    void'($value$plusargs("rate_denominator=%d", rate_denominator));
    void'($value$plusargs("warmup_packets=%d", warmup_packets));
    void'($value$plusargs("window_packets=%d", window_packets));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("vcd=%s", vcd_file));
    bad_case = $test$plusargs("bad_case");
  end

  // Clock from the run's period
  int low_ps;
  int high_ps;

  initial begin
    #0;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 0;
    forever begin
      #(low_ps / 1000.0) clk = 1;
      #(high_ps / 1000.0) clk = 0;
    end
  end

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Quiet inputs: no MBIST, no scan
  initial begin
    rst_n = 0;
    tw_valid = 0;
    tw_table = 0;
    tw_addr = 0;
    tw_data = '0;
    bist_hold = 0;
    bist_en = 0;
    bist_valid = 0;
    bist_op = 0;
    bist_addr = 0;
    bist_data = 0;
    bist_clear = 0;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
  end

  // Lane
  logic armed = 0;
  logic run = 0;
  logic window = 0;
  int offered;
  int delivered;
  int stalled;
  int waiting;
  int most_waiting;
  int outstanding;
  int accepted;
  int taken;
  int lane_errors;

  ipp_routed64_lane #(
    .LANE (0)
  ) u_lane (
    .clk              (clk),
    .armed            (armed),
    .run              (run),
    .window           (window),
    .rate_numerator   (rate_numerator),
    .rate_denominator (rate_denominator),
    .seed             (seed),
    .dsc_valid        (dsc_valid),
    .dsc_data         (dsc_data),
    .dsc_ready        (dsc_ready),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready),
    .offered          (offered),
    .delivered        (delivered),
    .stalled          (stalled),
    .waiting          (waiting),
    .most_waiting     (most_waiting),
    .outstanding      (outstanding),
    .accepted         (accepted),
    .taken            (taken),
    .errors           (lane_errors)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count, text);
  endtask

  // Acknowledgements of table writes
  int acks = 0;

  always @(negedge clk)
    if (armed && tw_ack === 1'b1)
      acks++;
    else if (armed && tw_ack !== 1'b0)
      fail("tw_ack is unknown");

  // Send one table write and wait for its acknowledgement
  task automatic table_write(input table_write_t write);
    int issue;
    int acks_before;
    acks_before = acks;
    @(negedge clk);
    tw_valid = 1;
    tw_table = write.code;
    tw_addr = write.address;
    tw_data = write.data;
    issue = edge_count + 1;
    @(negedge clk);
    tw_valid = 0;
    while (acks == acks_before && edge_count - issue < WRITE_BOUND)
      @(negedge clk);
    if (acks == acks_before)
      fail($sformatf("table write to %0d[%h] not acknowledged within %0d cycles", write.code, write.address,
                     WRITE_BOUND));
  endtask

  task automatic load_tables();
    for (int n = 0; n < WRITES; n++)
      table_write(table_write_at(n));
    $display("routed64: %0d table writes acknowledged, every descriptor now routes", acks);
  endtask

  // Reset the slice and wait for dsc_ready
  task automatic power_up();
    rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (6) @(negedge clk);
    if (dsc_ready !== 1'b1)
      fail("dsc_ready not high after reset");
    armed = 1;
    $display("routed64: reset done at edge %0d", edge_count);
  endtask

  function automatic int cycles_for(input int packets);
    return (packets * rate_numerator + rate_denominator - 1) / rate_denominator;
  endfunction

  // Print progress every few thousand edges
  task automatic run_for(input int cycles, input string what);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      if (c % 2000 == 1999)
        $display("routed64: %s, edge %0d: %0d accepted, %0d decisions, %0d waiting in the bench, %0d in the slice",
                 what, edge_count, accepted, taken, waiting, outstanding);
    end
  endtask

  real figure;
  realtime window_start_ns;
  realtime window_end_ns;

  initial begin
    int drain_limit;
    #0;
    $display("routed64: slice, clock %0.3f ns, one packet every %0d/%0d cycles, warm-up %0d and window %0d packets%s",
             period_ns, rate_numerator, rate_denominator, warmup_packets, window_packets,
             bad_case ? ", bad case" : "");
    power_up();
    load_tables();

    // Warm up, then measure over the window
    @(posedge clk);
    run = 1;
    run_for(cycles_for(warmup_packets), "warm-up");
    window = 1;
    window_start_ns = $realtime;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    $display("routed64: measuring from edge %0d, %0.3f ns, with %0d accepted, %0d decisions, %0d waiting",
             edge_count, window_start_ns, accepted, taken, waiting);
    run_for(cycles_for(window_packets), "measuring");
    window = 0;
    window_end_ns = $realtime;
    if (vcd_file != "") begin
      $dumpoff;
      $dumpflush;
    end
    run = 0;
    $display("routed64: window %0.3f %0.3f", window_start_ns, window_end_ns);

    // Drain the bench queue and the slice
    drain_limit = edge_count + 3 * waiting + 200;
    while ((waiting != 0 || outstanding != 0) && edge_count < drain_limit)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (waiting != 0 || outstanding != 0)
      fail($sformatf("not drained by edge %0d: %0d waiting, %0d outstanding", drain_limit, waiting, outstanding));
    if (accepted != taken)
      fail($sformatf("%0d descriptors accepted, %0d decisions taken", accepted, taken));
    finish();
  end

  task automatic finish();
    bit short_rate;
    figure = offered == 0 ? 0.0 : 100.0 * delivered / offered;
    short_rate = figure < LEAST_RATE;
    $display("routed64: %0d offered and %0d delivered in the window, %0d cycles with a packet held back, at most %0d waiting",
             offered, delivered, stalled, most_waiting);
    $display("routed64: %0d accepted and %0d decisions in all, each routed as expected unless listed above",
             accepted, taken);
    $display("FIGURE routed64_line_rate_pct %0.3f", figure);
    if (offered < LEAST_WINDOW)
      fail($sformatf("window of %0d packets, shorter than %0d", offered, LEAST_WINDOW));
    errors += lane_errors;
    if (bad_case)
      $display("routed64: bad case, the figure is judged by the caller");
    else if (short_rate)
      fail($sformatf("figure %0.3f below %0.1f", figure, LEAST_RATE));
    if (errors == 0) begin
      $display("ROUTED64 PASS");
    end else begin
      $error("routed64 run failed");
      $display("ROUTED64 FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still running after %0d us", limit_us));
    finish();
  end

endmodule
