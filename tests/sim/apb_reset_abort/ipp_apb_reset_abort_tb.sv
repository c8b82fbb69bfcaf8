// APB reset ahead of a core reset that ends a pending write

`timescale 1ns/1ps

module ipp_apb_reset_abort_tb;

  localparam int LANES = 8;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] TW_TABLE = 16'h0008;
  localparam logic [15:0] TW_ADDR = 16'h000C;
  localparam logic [15:0] TW_DATA_LO = 16'h0010;
  localparam logic [15:0] TW_DATA_HI = 16'h0014;
  localparam logic [15:0] TW_CMD = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h4950_0001;
  localparam logic [31:0] MBIST_KEY = 32'h4D42_5354;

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
  real period_ns = 0.909;
  int seed = 1;
  int iterations = 10;
  int limit_us = 300;
  int release_pclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("release_pclk=%d", release_pclk));
  end

  // Clocks: clk from the run's period, pclk at 10 ns and tck at 40 ns, all free-running
  int low_ps;
  int high_ps;

  initial begin
    clk = 0;
    #0;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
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
  int pclk_count = 0;
  realtime pclk_rise_ns = 0.0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    pclk_rise_ns <= $realtime;
  end

  // Quiet inputs: no traffic, no scan, every decision taken
  initial begin
    rst_n = 0;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    dsc_valid = '0;
    dsc_data = '0;
    dec_ready = '1;
    tms = 1;
    tdi = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
  end

  int errors = 0;
  string first_error = "";
  int iteration = 0;

  task automatic fail(input string text);
    errors++;
    if (first_error == "")
      first_error = iteration > 0 ? $sformatf("iteration %0d: %s", iteration, text) : text;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, text);
  endtask

  // APB transfer: inputs change at the falling pclk edge, outputs are sampled
  // a quarter period before the rising one
  realtime apb_done_ns;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output int waits);
    logic ready;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      #2.5;
      ready = apb_pready;
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(posedge pclk);
      if (ready === 1'b1 || waits >= 200)
        break;
      waits++;
      @(negedge pclk);
    end
    apb_done_ns = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (ready !== 1'b1)
      fail($sformatf("APB %s of %h: no pready after %0d cycles", write ? "write" : "read", address, waits));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit error = 0);
    logic [31:0] unused;
    logic slverr;
    int waits;
    apb_transfer(1, address, data, unused, slverr, waits);
    if (slverr !== error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, slverr, error));
    if (waits != 0)
      fail($sformatf("APB write to %h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic slverr;
    int waits;
    apb_transfer(0, address, 32'h0, data, slverr, waits);
    if (slverr !== 1'b0)
      fail($sformatf("APB read of %h: pslverr %b", address, slverr));
    if (waits != 0)
      fail($sformatf("APB read of %h took %0d wait states", address, waits));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(STATUS, data);
    if (data[2:0] !== expected[2:0])
      fail($sformatf("%s: STATUS %h, expected %h in bits 2:0", what, data, expected));
  endtask

  // Poll STATUS until the bits under mask read value
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] data);
    int reads = 0;
    do begin
      apb_read(STATUS, data);
      reads++;
    end while ((data & mask) !== value && reads < limit);
    if ((data & mask) !== value)
      fail($sformatf("%s: STATUS still %h after %0d reads", what, data, reads));
  endtask

  // TAP: tms and tdi change at the falling tck edge, tdo is read a quarter period before the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Shift from Run-Test/Idle through one register and back
  task automatic tap_shift(input bit instruction, input int length, input logic [95:0] shift_in,
                           output logic [95:0] shift_out);
    logic bit_out;
    tap_step(1, 0, bit_out);
    if (instruction)
      tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    shift_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, shift_in[i], bit_out);
      shift_out[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [95:0] captured;
    tap_shift(1, 4, {92'b0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic write_start_flag(input logic flag);
    logic [95:0] captured;
    tap_shift(0, 33, {63'b0, MBIST_KEY, flag}, captured);
    if (captured[32:1] !== '0)
      fail($sformatf("MBIST_CTRL captured %h in bits 32:1", captured[32:1]));
  endtask

  // Read MBIST_STATUS; the instruction must already be selected
  task automatic read_mbist_status(output logic [80:0] status);
    logic [95:0] captured;
    tap_shift(0, 81, '0, captured);
    status = captured[80:0];
  endtask

  // Both resets and the TAP reset, then wait for the core to leave reset
  task automatic bring_up();
    logic [31:0] data;
    int waited;
    @(negedge clk);
    rst_n = 0;
    @(negedge pclk);
    apb_presetn = 0;
    tap_reset();
    @(negedge pclk);
    apb_presetn = 1;
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (dsc_ready !== 8'hFF && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (dsc_ready !== 8'hFF)
      fail($sformatf("dsc_ready %b, not all high 200 cycles after the core reset", dsc_ready));
    poll_status(32'h4, 32'h0, 20, "bring-up", data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("bring-up: STATUS %h, expected 0 in bits 2:0", data));
    apb_read(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
  endtask

  task automatic stage_write(input logic [2:0] code, input logic [7:0] address, input logic [63:0] data);
    apb_write(TW_TABLE, {29'b0, code});
    apb_write(TW_ADDR, {24'b0, address});
    apb_write(TW_DATA_LO, data[31:0]);
    apb_write(TW_DATA_HI, data[63:32]);
  endtask

  // One table write that must finish in every slice without an abort
  task automatic table_write(input logic [2:0] code, input logic [7:0] address, input logic [63:0] data,
                             input string what);
    logic [31:0] status;
    stage_write(code, address, data);
    apb_write(TW_CMD, 32'h1);
    poll_status(32'h1, 32'h0, 40, what, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: STATUS %h after the write, expected 0 in bits 2:0", what, status));
  endtask

  // Write the start flag 0 and then 1 with the key, and wait for dsc_ready to fall everywhere
  task automatic start_mbist(output int fall_edge, output realtime fall_ns);
    int waited = 0;
    tap_instruction(4'h8);
    write_start_flag(0);
    write_start_flag(1);
    while (dsc_ready !== 8'h00 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    fall_edge = edge_count;
    fall_ns = $realtime;
    if (dsc_ready !== 8'h00)
      fail($sformatf("dsc_ready %b, not all low 200 cycles after the MBIST start", dsc_ready));
  endtask

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "at the start";
      1: return "in the March";
      default: return "after done";
    endcase
  endfunction

  function automatic string register_name(input logic [15:0] address);
    case (address)
      TW_TABLE: return "TW_TABLE";
      TW_ADDR: return "TW_ADDR";
      TW_DATA_LO: return "TW_DATA_LO";
      default: return "TW_DATA_HI";
    endcase
  endfunction

  // One iteration: MBIST, a write that stays pending, an optional APB reset, then a core reset
  task automatic run_iteration(input bit apb_reset);
    logic [2:0] warm_code [3];
    logic [7:0] warm_address [3];
    logic [63:0] warm_data [3];
    int warm_writes;
    int phase;
    int phase_ns;
    logic [2:0] code;
    logic [7:0] address;
    logic [63:0] data;
    int gap_pclk;
    int apb_reset_edges;
    logic [15:0] refused_register;
    int core_gap_ns;
    int core_reset_cycles;
    int fall_edge;
    realtime fall_ns;
    realtime reset_ns;
    int reset_a;
    int polls;
    int errors_before;
    logic [31:0] status;
    logic [31:0] previous;
    logic [80:0] mbist_status;
    logic [80:0] captured_status;
    string seen;

    // Draw the iteration's choices
    warm_writes = $urandom_range(3, 1);
    for (int i = 0; i < 3; i++) begin
      warm_code[i] = 3'($urandom);
      warm_address[i] = 8'($urandom);
      warm_data[i] = {$urandom, $urandom};
    end
    phase = $urandom_range(2, 0);
    phase_ns = phase == 1 ? $urandom_range(2000, 200) : 10 * $urandom_range(10, 0);
    code = 3'($urandom);
    address = 8'($urandom);
    data = {$urandom, $urandom};
    gap_pclk = $urandom_range(4, 0);
    apb_reset_edges = $urandom_range(3, 1);
    refused_register = 16'h0008 + 16'(4 * $urandom_range(3, 0));
    core_gap_ns = $urandom_range(250, 50);
    core_reset_cycles = $urandom_range(30, 1);
    errors_before = errors;
    $display("iteration %0d: %s, %0d warm-up writes, pending write %0d[%h] = %h started %s%s",
             iteration, apb_reset ? "APB reset" : "control without APB reset", warm_writes, code, address, data,
             phase_name(phase), phase == 2 ? " (MBIST_STATUS polled)"
             : $sformatf(" (staged from %0d ns after dsc_ready fell)", phase_ns));
    if (apb_reset)
      $display("iteration %0d: APB reset %0d pclk cycles after the STATUS read, low at %0d rising pclk edges, %s",
               iteration, gap_pclk, apb_reset_edges,
               $sformatf("refused staging write to %s", register_name(refused_register)));
    $display("iteration %0d: core reset %0d ns after %s, rst_n low at %0d core edges", iteration, core_gap_ns,
             apb_reset ? "the refused TW_CMD" : "the STATUS read", core_reset_cycles);

    // Bring the block up and write a few words
    bring_up();
    for (int i = 0; i < warm_writes; i++)
      table_write(warm_code[i], warm_address[i], warm_data[i], $sformatf("warm-up write %0d", i));
    $display("iteration %0d: block up, %0d table writes finished, STATUS 0", iteration, warm_writes);

    // Start MBIST and wait for the chosen moment
    start_mbist(fall_edge, fall_ns);
    $display("iteration %0d: MBIST started, dsc_ready low in all slices at edge %0d", iteration, fall_edge);
    if (phase != 0)
      tap_instruction(4'h9);
    if (phase == 2) begin
      polls = 0;
      do begin
        read_mbist_status(mbist_status);
        polls++;
      end while (mbist_status[1] !== 1'b1 && polls < 6);
      if (mbist_status[1] !== 1'b1)
        fail($sformatf("MBIST not done after %0d MBIST_STATUS reads", polls));
      if (mbist_status[66] !== 1'b0)
        fail($sformatf("MBIST reports a fail: flags %h", mbist_status[65:2]));
      $display("iteration %0d: MBIST done after %0d MBIST_STATUS reads, edge %0d", iteration, polls, edge_count);
    end else begin
      while ($realtime - fall_ns < phase_ns)
        @(posedge clk);
    end

    // Stage the write and start it; it must stay pending
    stage_write(code, address, data);
    apb_write(TW_CMD, 32'h1);
    $display("iteration %0d: TW_CMD written at %0.1f ns, edge %0d", iteration, apb_done_ns, edge_count);
    if (phase == 1)
      fork
        read_mbist_status(captured_status);
      join_none
    expect_status(32'h1, "write started while MBIST runs");
    $display("iteration %0d: STATUS reads pending", iteration);

    // Reset the APB slave, which must neither end nor forget the started write
    if (apb_reset) begin
      repeat (gap_pclk) @(negedge pclk);
      @(negedge pclk);
      apb_presetn = 0;
      repeat (apb_reset_edges) @(negedge pclk);
      apb_presetn = 1;
      expect_status(32'h1, "after the APB reset");
      apb_write(refused_register, 32'hA5A5_5A5A, 1);
      apb_write(TW_CMD, 32'h1, 1);
      $display("iteration %0d: APB reset done; STATUS pending, %s write and TW_CMD refused", iteration,
               register_name(refused_register));
    end

    // Reset the core
    while ($realtime - apb_done_ns < core_gap_ns)
      #1;
    @(negedge clk);
    rst_n = 0;
    reset_ns = $realtime;
    reset_a = edge_count + 1;
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1;
    $display("iteration %0d: rst_n sampled low from edge %0d to %0d, %0.1f ns after the last APB transfer",
             iteration, reset_a, reset_a + core_reset_cycles - 1, reset_ns - apb_done_ns);

    // Wait until STATUS bit 2 must have risen, then poll until it falls
    while (edge_count < reset_a + 1)
      @(posedge clk);
    repeat (5) @(posedge pclk);
    polls = 0;
    seen = "";
    previous = 32'hFFFF_FFFF;
    do begin
      apb_read(STATUS, status);
      polls++;
      if (status !== previous)
        seen = {seen, $sformatf(" %h", status[2:0])};
      previous = status;
    end while (status[2] !== 1'b0 && polls < 40);
    $display("iteration %0d: STATUS bits 2:0 during the core reset:%s", iteration, seen);
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS %h, core still in reset after %0d reads", status, polls));
    else if (status[2:0] !== 3'b010)
      fail($sformatf("STATUS %h after the core reset, expected 2 (aborted, not busy)", status));

    // Clear the aborted flag and repeat the write
    apb_write(STATUS, 32'h2);
    expect_status(32'h0, "aborted flag cleared");
    table_write(code, address, data, "repeated write");
    if (phase == 1) begin
      wait fork;
      $display("iteration %0d: MBIST_STATUS captured after TW_CMD: running %b done %b", iteration,
               captured_status[0], captured_status[1]);
      if (captured_status[1:0] !== 2'b01)
        fail($sformatf("MBIST_STATUS captured after TW_CMD: running %b done %b, expected running",
                       captured_status[0], captured_status[1]));
    end
    if (errors == errors_before)
      $display("iteration %0d: pass, STATUS 2 after the core reset, 0 once cleared", iteration);
    else
      $display("iteration %0d: %0d errors", iteration, errors - errors_before);
  endtask

  // Power-up with the slave's table-write request and its own-write flag high,
  // then the bring-up of the integration notes

  // True when a falling clk edge now would meet a rising pclk edge
  function automatic bit near_pclk_rise();
    realtime since = $realtime - pclk_rise_ns;
    return since < 0.05 || since > 9.95;
  endfunction

  task automatic powerup_iteration();
`ifdef RTL_PEEK
    int core_cycles;
    int release_count;
    int wait_cycles;
    int edge_a;
    int pclk_a;
    int pclk_low;
    realtime a_ns;
    realtime release_ns;
    realtime fall_ns;
    logic request;
    logic owned;
    logic ack_before;
    logic held_before;
    logic slave_reset_before;
    logic [31:0] status;
    int errors_before = errors;

    // Draw the iteration's counts
    core_cycles = $urandom_range(40, 1);
    release_count = release_pclk > 0 ? release_pclk : $urandom_range(20, 8);

    // Keep the wait short. After six or more core cycles the running core of a later
    // iteration takes the forced request and acknowledges it before its reset.
    wait_cycles = $urandom_range(3, 1);
    $display("powerup %0d: rst_n low at %0d core edges, apb_presetn released %0d pclk cycle%s after edge A%s, %s",
             iteration, core_cycles, release_count, release_count == 1 ? "" : "s",
             release_count < 8 ? " (short of the bring-up's 8)" : "",
             $sformatf("resets asserted %0d core cycle%s after the force ends", wait_cycles,
                       wait_cycles == 1 ? "" : "s"));

    // Force the request and the flag high, then leave them to the slave
    if (iteration > 1)
      @(negedge pclk);
    force dut.u_apb_slave.write_request = 1'b1;
    force dut.u_apb_slave.write_owned = 1'b1;
    @(posedge pclk);
    #0.5;
    release dut.u_apb_slave.write_request;
    release dut.u_apb_slave.write_owned;

    // Assert both resets at a falling clk edge away from any rising pclk edge, so that
    // apb_presetn never changes at a pclk sampling instant
    repeat (wait_cycles) @(negedge clk);
    while (near_pclk_rise())
      @(negedge clk);
    request = dut.u_apb_slave.write_request;
    owned = dut.u_apb_slave.write_owned;
    $display("powerup %0d: write_request %b, write_owned %b at %0.3f ns, just before bring-up", iteration,
             request, owned, $realtime);
    if (request !== 1'b1 || owned !== 1'b1)
      fail($sformatf("forced state lost before bring-up: write_request %b, write_owned %b", request, owned));
    rst_n = 0;
    apb_presetn = 0;
    edge_a = edge_count + 1;
    @(posedge clk);
    a_ns = $realtime;
    pclk_a = pclk_count;

    // Release both resets, reset the TAP and watch the request fall
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1;
      end
      begin
        #(release_count * 10.0);
        @(negedge pclk);
        apb_presetn = 1;
        release_ns = $realtime;
        pclk_low = pclk_count - pclk_a;
      end
      tap_reset();
      begin
        fall_ns = 0.0;
        while (fall_ns == 0.0 && $realtime - a_ns < 2000.0) begin
          @(posedge pclk);
          ack_before = dut.u_apb_slave.write_ack_sync;
          held_before = dut.u_apb_slave.core_held_sync;
          slave_reset_before = !dut.u_apb_slave.logic_reset_n;
          #0.1;
          if (dut.u_apb_slave.write_request !== 1'b1)
            fall_ns = $realtime - 0.1;
        end
      end
    join
    $display("powerup %0d: rst_n sampled low from edge %0d, apb_presetn released %0.1f ns after it and %s",
             iteration, edge_a, release_ns - a_ns,
             $sformatf("sampled low at %0d rising pclk edge%s from edge %0d on", pclk_low,
                       pclk_low == 1 ? "" : "s", edge_a));
    if (fall_ns == 0.0)
      fail("write_request still high 2 us after edge A");
    else
      $display("powerup %0d: write_request fell %0.1f ns after edge A with write_ack_sync %b, %s",
               iteration, fall_ns - a_ns, ack_before, $sformatf("core_held_sync %b, %s", held_before,
               slave_reset_before ? "the slave in reset" : "the slave out of reset"));

    // Fail an iteration whose forced request the running core took and acknowledged, because
    // the request then ends without the core reset and the power-up case is not shown
    if (ack_before === 1'b1)
      fail("the core acknowledged the forced request before its reset ended it");

    // Poll STATUS until the core is out of reset
    poll_status(32'h4, 32'h0, 40, "power-up bring-up", status);
    $display("powerup %0d: STATUS %h once bit 2 reads 0", iteration, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("power-up bring-up: STATUS %h, expected 0 in bits 2:0", status));
    if (errors == errors_before)
      $display("powerup %0d: pass", iteration);
    else
      $display("powerup %0d: %0d errors", iteration, errors - errors_before);
`else
    fail("the power-up run forces the APB slave's flops by name, which needs RTL_PEEK");
`endif
  endtask

  // Leave both resets released at power-up, so that the bring-up asserts them
  task automatic run_powerup();
    $display("apb_reset_abort: power-up run, seed %0d, %0d iterations, clock %0.3f ns", seed, iterations,
             period_ns);
    rst_n = 1;
    apb_presetn = 1;
    for (iteration = 1; iteration <= iterations; iteration++)
      powerup_iteration();
  endtask

  string verdict_name = "ABORT";

  initial begin
    #0;
    void'($urandom(seed));
    if ($test$plusargs("powerup")) begin
      verdict_name = "POWERUP";
      run_powerup();
      finish();
    end
    $display("apb_reset_abort: seed %0d, %0d iterations, clock %0.3f ns", seed, iterations, period_ns);

    // Run the control first, then iterations with the APB reset
    for (iteration = 1; iteration <= iterations; iteration++)
      run_iteration(iteration != 1);
    finish();
  end

  task automatic finish();
    if (errors == 0) begin
      $display("%s PASS", verdict_name);
    end else begin
      $error("APB reset abort run: %0d errors", errors);
      $display("%s FAIL: %s (%0d errors)", verdict_name, first_error, errors);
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
