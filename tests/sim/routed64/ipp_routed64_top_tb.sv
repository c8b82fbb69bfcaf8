// Routed 64-byte line rate of the top, all eight slices at once

`timescale 1ns/1ps

module ipp_routed64_top_tb;

  import ipp_routed64_pkg::*;

  localparam int LANES = 8;
  localparam int LEAST_WINDOW = 5000;
  localparam real LEAST_RATE = 99.9;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] TW_TABLE = 16'h0008;
  localparam logic [15:0] TW_ADDR = 16'h000C;
  localparam logic [15:0] TW_DATA_LO = 16'h0010;
  localparam logic [15:0] TW_DATA_HI = 16'h0014;
  localparam logic [15:0] TW_CMD = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h4950_0001;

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

  ipp_top dut (.*);

  // Run settings
  real period_ns = 0.833;
  int rate_numerator = 252;
  int rate_denominator = 125;
  int warmup_packets = 1000;
  int window_packets = LEAST_WINDOW;
  int seed = 1;
  int limit_us = 200;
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

  // Clocks: clk from the run's period, pclk at 10 ns and tck at 40 ns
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

  initial begin
    pclk = 0;
    #1.37;
    forever #5 pclk = ~pclk;
  end

  initial begin
    tck = 0;
    #3.11;
    forever #20 tck = ~tck;
  end

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Quiet inputs: no scan, TAP held in Test-Logic-Reset until power-up
  initial begin
    rst_n = 0;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    tms = 1;
    tdi = 0;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
  end

  // Lanes
  logic armed = 0;
  logic run = 0;
  logic window = 0;
  int offered [LANES];
  int delivered [LANES];
  int stalled [LANES];
  int waiting [LANES];
  int most_waiting [LANES];
  int outstanding [LANES];
  int accepted [LANES];
  int taken [LANES];
  int lane_errors [LANES];

  for (genvar s = 0; s < LANES; s++) begin : g_lane
    ipp_routed64_lane #(
      .LANE (s)
    ) u_lane (
      .clk              (clk),
      .armed            (armed),
      .run              (run),
      .window           (window),
      .rate_numerator   (rate_numerator),
      .rate_denominator (rate_denominator),
      .seed             (seed),
      .dsc_valid        (dsc_valid[s]),
      .dsc_data         (dsc_data[128 * s +: 128]),
      .dsc_ready        (dsc_ready[s]),
      .dec_valid        (dec_valid[s]),
      .dec_data         (dec_data[64 * s +: 64]),
      .dec_ready        (dec_ready[s]),
      .offered          (offered[s]),
      .delivered        (delivered[s]),
      .stalled          (stalled[s]),
      .waiting          (waiting[s]),
      .most_waiting     (most_waiting[s]),
      .outstanding      (outstanding[s]),
      .accepted         (accepted[s]),
      .taken            (taken[s]),
      .errors           (lane_errors[s])
    );
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count, text);
  endtask

  // APB transfer: inputs change at the falling pclk edge, outputs are sampled
  // a quarter period before the rising one
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    logic ready;
    logic slverr;
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      #2.5;
      ready = apb_pready;
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(posedge pclk);
      if (ready === 1'b1 || waits > 200)
        break;
      waits++;
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (ready !== 1'b1)
      fail($sformatf("APB access to %h: no pready after %0d cycles", address, waits));
    else if (slverr !== 1'b0)
      fail($sformatf("APB %s of %h: pslverr %b", write ? "write" : "read", address, slverr));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_transfer(0, address, 32'h0, data);
  endtask

  // Stage a table write, skipping registers that already hold their value
  logic [31:0] staged [4];
  bit staged_known = 0;

  task automatic stage(input int register, input logic [15:0] address, input logic [31:0] value);
    if (!staged_known || staged[register] !== value)
      apb_write(address, value);
    staged[register] = value;
  endtask

  task automatic table_write(input table_write_t write);
    logic [31:0] status;
    int reads;
    stage(0, TW_TABLE, {29'b0, write.code});
    stage(1, TW_ADDR, {24'b0, write.address});
    stage(2, TW_DATA_LO, write.data[31:0]);
    stage(3, TW_DATA_HI, write.data[63:32]);
    staged_known = 1;
    apb_write(TW_CMD, 32'h1);
    reads = 0;
    do begin
      apb_read(STATUS, status);
      reads++;
    end while (status[0] !== 1'b0 && reads < 50);
    if (status[0] !== 1'b0)
      fail($sformatf("table write to %0d[%h] still busy after %0d STATUS reads", write.code, write.address, reads));
    if (status[1] !== 1'b0)
      fail($sformatf("table write to %0d[%h] aborted", write.code, write.address));
  endtask

  task automatic load_tables();
    for (int n = 0; n < WRITES; n++)
      table_write(table_write_at(n));
    $display("routed64: %0d table writes done in all eight slices, every descriptor now routes", WRITES);
  endtask

  // Reset the TAP through tms, then release the APB and core resets
  task automatic power_up();
    logic [31:0] data;
    int waited;
    repeat (6) @(posedge tck);
    @(negedge tck);
    tms = 0;
    @(negedge pclk);
    apb_presetn = 1;
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (dsc_ready !== 8'hFF && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (dsc_ready !== 8'hFF)
      fail($sformatf("dsc_ready %b, not all high 200 cycles after reset", dsc_ready));
    armed = 1;
    waited = 0;
    do begin
      apb_read(STATUS, data);
      waited++;
    end while (data[2] !== 1'b0 && waited < 20);
    if (data[2] !== 1'b0)
      fail($sformatf("STATUS %h still shows the core in reset", data));
    apb_read(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    $display("routed64: reset done at edge %0d", edge_count);
  endtask

  function automatic int cycles_for(input int packets);
    return (packets * rate_numerator + rate_denominator - 1) / rate_denominator;
  endfunction

  function automatic int sum(input int values [LANES]);
    int total = 0;
    for (int s = 0; s < LANES; s++)
      total += values[s];
    return total;
  endfunction

  // Print progress every few thousand edges
  task automatic run_for(input int cycles, input string what);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      if (c % 2000 == 1999)
        $display("routed64: %s, edge %0d: %0d accepted, %0d decisions, %0d waiting in the bench, %0d in the slices",
                 what, edge_count, sum(accepted), sum(taken), sum(waiting), sum(outstanding));
    end
  endtask

  function automatic bit drained();
    return sum(waiting) == 0 && sum(outstanding) == 0;
  endfunction

  real figure [LANES];
  real lowest;
  realtime window_start_ns;
  realtime window_end_ns;

  initial begin
    int drain_limit;
    int most;
    #0;
    $display("routed64: top, clock %0.3f ns, one packet every %0d/%0d cycles in each slice, warm-up %0d and window %0d packets%s",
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
             edge_count, window_start_ns, sum(accepted), sum(taken), sum(waiting));
    run_for(cycles_for(window_packets), "measuring");
    window = 0;
    window_end_ns = $realtime;
    if (vcd_file != "") begin
      $dumpoff;
      $dumpflush;
    end
    run = 0;
    $display("routed64: window %0.3f %0.3f", window_start_ns, window_end_ns);

    // Drain the bench queues and the slices
    most = 0;
    for (int s = 0; s < LANES; s++)
      if (waiting[s] > most)
        most = waiting[s];
    drain_limit = edge_count + 3 * most + 200;
    while (!drained() && edge_count < drain_limit)
      @(posedge clk);
    repeat (4) @(posedge clk);
    for (int s = 0; s < LANES; s++) begin
      if (waiting[s] != 0 || outstanding[s] != 0)
        fail($sformatf("slice %0d not drained by edge %0d: %0d waiting, %0d outstanding", s, drain_limit,
                       waiting[s], outstanding[s]));
      if (accepted[s] != taken[s])
        fail($sformatf("slice %0d: %0d descriptors accepted, %0d decisions taken", s, accepted[s], taken[s]));
    end
    finish();
  end

  task automatic finish();
    lowest = 1000.0;
    for (int s = 0; s < LANES; s++) begin
      figure[s] = offered[s] == 0 ? 0.0 : 100.0 * delivered[s] / offered[s];
      if (figure[s] < lowest)
        lowest = figure[s];
      $display("routed64: slice %0d: %0d offered and %0d delivered in the window, %0d cycles with a packet held back, at most %0d waiting, %0d decisions in all",
               s, offered[s], delivered[s], stalled[s], most_waiting[s], taken[s]);
      $display("FIGURE routed64_slice%0d_line_rate_pct %0.3f", s, figure[s]);
      if (offered[s] < LEAST_WINDOW)
        fail($sformatf("slice %0d: window of %0d packets, shorter than %0d", s, offered[s], LEAST_WINDOW));
      errors += lane_errors[s];
    end
    $display("routed64: every decision taken was routed as expected unless listed above");
    $display("FIGURE routed64_line_rate_pct %0.3f", lowest);
    if (bad_case)
      $display("routed64: bad case, the figure is judged by the caller");
    else if (lowest < LEAST_RATE)
      fail($sformatf("lowest figure %0.3f below %0.1f", lowest, LEAST_RATE));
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
