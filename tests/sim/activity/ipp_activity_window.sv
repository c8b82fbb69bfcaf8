// Activity window end

`timescale 1ns/1ps

module ipp_activity_window;

  realtime end_ns;

  // End the run where the power window closes
  initial begin
    if (!$value$plusargs("activity_end_ns=%f", end_ns)) begin
      $display("ACTIVITY FAIL: no +activity_end_ns");
      $fatal(1, "activity window without an end");
    end
    #(end_ns);
    $display("ACTIVITY END %0.3f", $realtime);
    $finish;
  end

endmodule
