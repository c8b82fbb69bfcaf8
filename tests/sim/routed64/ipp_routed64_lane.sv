// Routed 64-byte traffic lane

`timescale 1ns/1ps

module ipp_routed64_lane
  import ipp_routed64_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         armed,
  input  logic         run,
  input  logic         window,
  input  int           rate_numerator,
  input  int           rate_denominator,
  input  int           seed,
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  input  logic         dsc_ready,
  input  logic         dec_valid,
  input  logic [63:0]  dec_data,
  output logic         dec_ready,
  output int           offered,
  output int           delivered,
  output int           stalled,
  output int           waiting,
  output int           most_waiting,
  output int           outstanding,
  output int           accepted,
  output int           taken,
  output int           errors
);

  packet_t pending [$];
  logic [63:0] expected [$];
  logic [63:0] random_state;
  int phase;
  bit started;

  initial begin
    dsc_valid = 0;
    dsc_data = '0;
    dec_ready = 1;
    offered = 0;
    delivered = 0;
    stalled = 0;
    waiting = 0;
    most_waiting = 0;
    outstanding = 0;
    accepted = 0;
    taken = 0;
    errors = 0;
    started = 0;
    phase = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(LANE + 1) * 64'h1000_0001;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns, lane %0d: %s", $realtime, LANE, text);
  endtask

  function automatic logic [63:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // Settle each transfer of the next rising edge at the falling one, where
  // the registered outputs are stable and the inputs set here are sampled next
  always @(negedge clk) begin
    logic [63:0] first;
    logic [63:0] want;

    // Take the decision that the next edge takes
    if (armed && dec_valid !== 1'b0 && dec_valid !== 1'b1)
      fail("dec_valid is unknown");
    if (armed && dec_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("decision %h with no descriptor outstanding", dec_data));
      end else begin
        want = expected.pop_front();
        if (dec_data !== want)
          fail($sformatf("decision %0d is %h, expected the routed decision %h", taken, dec_data, want));
        taken++;
        if (window)
          delivered++;
      end
    end

    // Let a packet arrive every rate_numerator / rate_denominator cycles
    if (run) begin
      if (!started) begin
        started = 1;
        random_state ^= 64'(seed) << 32;
        phase = (LANE * rate_numerator) / 8;
      end
      phase += rate_denominator;
      if (phase >= rate_numerator) begin
        phase -= rate_numerator;
        first = draw();
        pending.push_back(make_packet(first, draw()));
        if (window)
          offered++;
      end
    end

    // Offer the oldest waiting packet
    if (armed && dsc_ready !== 1'b0 && dsc_ready !== 1'b1)
      fail("dsc_ready is unknown");
    if (pending.size() != 0) begin
      dsc_valid = 1;
      dsc_data = pending[0].descriptor;
      if (dsc_ready === 1'b1) begin
        expected.push_back(pending[0].decision);
        void'(pending.pop_front());
        accepted++;
      end else if (window) begin
        stalled++;
      end
    end else begin
      dsc_valid = 0;
      dsc_data = {draw(), draw()};
    end

    waiting = pending.size();
    if (window && waiting > most_waiting)
      most_waiting = waiting;
    outstanding = expected.size();
  end

endmodule
