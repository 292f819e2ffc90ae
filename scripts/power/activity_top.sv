// Activity of the workload run
// Wraps the testbench and writes the switching activity of the design under
// test as SAIF over the whole run, for the flow's power estimate.

`timescale 1ns/1ps

module activity_top;

  itt_tb tb ();

  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path)) begin
      path = "activity.saif";
    end
    $dumpfile(path);
    $dumpvars(0, tb.dut);
  end

endmodule
