// Known TAP state for a four-state netlist run

`timescale 1ns/1ps

`ifndef TAP_DUT
`define TAP_DUT ipp_x_reset_tb.dut
`endif

// Hold the TAP's state flops at the state given by +tap_state (Shift-DR by
// default) over the first tck edge, then let go. The TAP has no TRST, and from
// an unknown state its next-state gates stay unknown in a four-state netlist
// run, although five tck edges with tms high reach Test-Logic-Reset from every
// state. The names are those that synthesis gives the flops, which store the
// complement.
module ipp_tap_start;

  logic [3:0] state = 4'h2;

  initial begin
    void'($value$plusargs("tap_state=%h", state));
    force `TAP_DUT.\u_tap.state[3]$_DFF_P_ .QN = ~state[3];
    force `TAP_DUT.\u_tap.state[2]$_DFF_P_ .QN = ~state[2];
    force `TAP_DUT.\u_tap.state[1]$_DFF_P_ .QN = ~state[1];
    force `TAP_DUT.\u_tap.state[0]$_DFF_P_ .QN = ~state[0];
    @(posedge `TAP_DUT.tck);
    #1;
    release `TAP_DUT.\u_tap.state[3]$_DFF_P_ .QN;
    release `TAP_DUT.\u_tap.state[2]$_DFF_P_ .QN;
    release `TAP_DUT.\u_tap.state[1]$_DFF_P_ .QN;
    release `TAP_DUT.\u_tap.state[0]$_DFF_P_ .QN;
    $display("tap_start: TAP state flops started at state %h", state);
  end

endmodule
