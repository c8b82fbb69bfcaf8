// TAP updates on the falling TCK edge, with TCK then stopped

`timescale 1ns/1ps

module ipp_tap_update_tb;

  localparam int LANES = 8;
  localparam int READY_LIMIT = 60;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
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
  int limit_us = 100;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit_us=%d", limit_us));
  end

  // Clocks: clk from the run's period and pclk at 10 ns run freely; tck is
  // driven by the TAP tasks and rests low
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

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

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
    tck = 0;
    tms = 1;
    tdi = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
  end

  int errors = 0;
  string first_error = "";
  string ready_error = "";

  task automatic fail(input string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, text);
  endtask

  // APB transfer: inputs change at the falling pclk edge, outputs are sampled
  // a quarter period before the rising one
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic ready;
    logic slverr;
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      #2.5;
      ready = apb_pready;
      data = apb_prdata;
      slverr = apb_pslverr;
      @(posedge pclk);
      if (ready === 1'b1 || waits >= 200)
        break;
      waits++;
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    if (ready !== 1'b1)
      fail($sformatf("APB read of %h: no pready after %0d cycles", address, waits));
    else if (slverr !== 1'b0)
      fail($sformatf("APB read of %h: pslverr %b", address, slverr));
  endtask

  // TAP: one tck cycle of 40 ns. tms and tdi change just after the falling
  // edge, and tdo, which changes on the falling edge, is read 5 ns before the rising one.
  task automatic tck_rise(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #15;
    tdo_value = tdo;
    #5;
    tck = 1;
  endtask

  task automatic tck_fall();
    #20;
    tck = 0;
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tck_rise(tms_value, tdi_value, tdo_value);
    tck_fall();
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Shift from Run-Test/Idle into Update-IR or Update-DR and stop there, after
  // the falling edge, with tck held low
  task automatic tap_shift_to_update(input bit instruction, input int length, input logic [95:0] shift_in,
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
  endtask

  // Leave Update-IR or Update-DR for Run-Test/Idle
  task automatic tap_idle();
    logic unused;
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [95:0] shift_in,
                           output logic [95:0] shift_out);
    tap_shift_to_update(instruction, length, shift_in, shift_out);
    tap_idle();
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [95:0] captured;
    tap_shift(1, 4, {92'b0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  // Both resets and the TAP reset, then wait for the core to leave reset
  task automatic bring_up();
    logic [31:0] data;
    int waited;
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
    waited = 0;
    do begin
      apb_read(STATUS, data);
      waited++;
    end while (data[2] !== 1'b0 && waited < 20);
    if (data[2:0] !== 3'b000)
      fail($sformatf("bring-up: STATUS %h, expected 0 in bits 2:0", data));
    $display("tap_update: block up at edge %0d, dsc_ready high in all slices, STATUS %h", edge_count, data);
    apb_read(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
  endtask

  // Check that dsc_ready stays high in every slice for cycles core edges
  task automatic expect_ready_high(input int cycles, input string what);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #0.1;
      if (dsc_ready !== 8'hFF) begin
        fail($sformatf("%s: dsc_ready %b", what, dsc_ready));
        return;
      end
    end
  endtask

  // The top's instruction register read by name, which only the RTL has
  task automatic check_instruction(input logic [3:0] code, input string when);
`ifdef RTL_PEEK
    if (dut.u_tap.instruction !== code)
      fail($sformatf("RTL peek: u_tap.instruction %b %s, expected %b", dut.u_tap.instruction, when, code));
    else
      $display("tap_update: RTL peek: u_tap.instruction %b %s", dut.u_tap.instruction, when);
`endif
  endtask

  int fall_cycle [LANES];
  realtime stop_ns;
  int stop_edge;

  initial begin
    logic [95:0] captured;
    logic [80:0] mbist_status;
    bit all_fallen;
    int latest;
    int held;
    int polls;
    #0;
    $display("tap_update: clock %0.3f ns, tck 40 ns when running", period_ns);
    bring_up();
    expect_ready_high(100, "idle after bring-up");

    // Select MBIST_CTRL, stopping tck in Update-IR after its falling edge
    tap_shift_to_update(1, 4, 96'h8, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    $display("tap_update: tck stopped low after the falling edge in Update-IR at %0.1f ns", $realtime);
`ifdef RTL_PEEK
    #1;
    check_instruction(4'h8, "1 ns after the falling edge in Update-IR");
    #200;
    check_instruction(4'h8, "201 ns after it, tck still low");
`else
    $display("tap_update: note: the instruction register check reads u_tap.instruction by name and runs %s",
             "on the RTL alone (RTL_PEEK); not run here");
    #200;
`endif
    tap_idle();

    // Write the flag 0 with the key through a whole scan
    tap_shift(0, 33, {63'b0, MBIST_KEY, 1'b0}, captured);
    if (captured[32:1] !== '0 || captured[0] !== 1'b0)
      fail($sformatf("MBIST_CTRL captured %h, expected 0 after the TAP reset", captured[32:0]));
    expect_ready_high(100, "after the flag 0 scan");
    $display("tap_update: flag 0 written, dsc_ready still high in all slices at edge %0d", edge_count);

    // Write the flag 1 with the key, and stop tck low after the falling edge in Update-DR
    tap_shift_to_update(0, 33, {63'b0, MBIST_KEY, 1'b1}, captured);
    stop_ns = $realtime;
    stop_edge = edge_count;
    if (captured[32:1] !== '0 || captured[0] !== 1'b0)
      fail($sformatf("MBIST_CTRL captured %h, expected 0", captured[32:0]));
    $display("tap_update: tck stopped low after the falling edge in Update-DR at %0.1f ns, edge %0d", stop_ns,
             stop_edge);

    // Every slice must lower dsc_ready within the limit, and keep it low
    for (int s = 0; s < LANES; s++)
      fall_cycle[s] = -1;
    held = 0;
    do begin
      @(posedge clk);
      #0.1;
      held++;
      all_fallen = 1;
      for (int s = 0; s < LANES; s++) begin
        if (fall_cycle[s] < 0 && dsc_ready[s] === 1'b0)
          fall_cycle[s] = held;
        if (fall_cycle[s] >= 0 && dsc_ready[s] !== 1'b0)
          fail($sformatf("dsc_ready[%0d] rose again %0d core edges after the Update-DR falling edge", s, held));
        if (fall_cycle[s] < 0)
          all_fallen = 0;
      end
    end while (held < 300);
    latest = 0;
    for (int s = 0; s < LANES; s++) begin
      if (fall_cycle[s] < 0 && ready_error == "")
        ready_error = $sformatf("dsc_ready[%0d] still high %0d core edges after the falling edge in Update-DR", s,
                                held);
      else if (fall_cycle[s] > READY_LIMIT && ready_error == "")
        ready_error = $sformatf("dsc_ready[%0d] fell %0d core edges after the falling edge in Update-DR", s,
                                fall_cycle[s]);
      if (fall_cycle[s] < 0)
        fail($sformatf("dsc_ready[%0d] still high %0d core edges after the falling edge in Update-DR, %s", s,
                       held, "with tck held low"));
      else if (fall_cycle[s] > READY_LIMIT)
        fail($sformatf("dsc_ready[%0d] fell %0d core edges after the falling edge in Update-DR, later than %0d", s,
                       fall_cycle[s], READY_LIMIT));
      if (fall_cycle[s] > latest)
        latest = fall_cycle[s];
    end
    if (all_fallen)
      $display("tap_update: dsc_ready low in all slices %0d core edges after the falling edge in Update-DR %s",
               latest, $sformatf("(limit %0d), held low for %0d edges with tck stopped", READY_LIMIT, held));
    else
      $display("tap_update: dsc_ready %b after %0d core edges with tck stopped in Update-DR", dsc_ready, held);

    // Restart tck into Run-Test/Idle, and show when dsc_ready falls if it has not yet
    if (all_fallen) begin
      tap_idle();
    end else begin
      fork
        tap_idle();
        begin
          @(posedge tck);
          held = 0;
          while (dsc_ready !== 8'h00 && held < 300) begin
            @(posedge clk);
            held++;
          end
          $display("tap_update: tck restarted, dsc_ready %b %0d core edges after its first rising edge", dsc_ready,
                   held);
        end
      join
    end

    // Read MBIST_STATUS until done; MBIST must have run on all 64 macros
    tap_instruction(4'h9);
    polls = 0;
    do begin
      tap_shift(0, 81, '0, captured);
      mbist_status = captured[80:0];
      polls++;
    end while (mbist_status[1] !== 1'b1 && polls < 4);
    $display("tap_update: MBIST_STATUS after %0d reads: running %b done %b any fail %b", polls, mbist_status[0],
             mbist_status[1], mbist_status[66]);
    if (mbist_status[1:0] !== 2'b10 || mbist_status[66] !== 1'b0)
      fail($sformatf("MBIST_STATUS running %b done %b any fail %b, expected done with no fail", mbist_status[0],
                     mbist_status[1], mbist_status[66]));
    finish();
  end

  task automatic finish();
    if (errors == 0) begin
      $display("TAP UPDATE PASS");
    end else begin
      $error("TAP update run: %0d errors", errors);
      $display("TAP UPDATE FAIL: %s (%0d errors)", ready_error != "" ? ready_error : first_error, errors);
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
